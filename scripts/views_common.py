"""Corners, kit views and OpenROAD sessions shared by views_build.py and check_views.py."""

import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "pimc.toml"

# Timing views are written at the slow and fast sign-off corners. The SRAM views of the fast
# corner are characterized at -55 C, the nearest the kit ships to the cells' -40 C.
CORNERS = {
    "slow": {"cells": "sg13g2_stdcell_slow_1p08V_125C", "macros": "slow_1p08V_125C", "spef": "slow_1p08V_125C"},
    "fast": {"cells": "sg13g2_stdcell_fast_1p32V_m40C", "macros": "fast_1p32V_m55C", "spef": "fast_1p32V_m40C"},
}


class Failure(Exception):
    pass


def config():
    with open(CONFIG, "rb") as handle:
        return tomllib.load(handle)


def mode_parts(name):
    for mode in config().get("mode", []):
        if mode["name"] == name:
            return [str(ROOT / part) for part in mode["sdc"]]
    raise Failure(f"{CONFIG.name} has no [[mode]] named {name}")


def corner_libs(corner):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    cells = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lib" / (CORNERS[corner]["cells"] + ".lib")
    sram = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libs = [cells] + [sram / f"{macro['name']}_{CORNERS[corner]['macros']}.lib" for macro in config().get("macro", [])]
    for lib in libs:
        if not lib.is_file():
            raise Failure(f"missing Liberty {lib}")
    return [str(lib) for lib in libs]


def corner_spef(folder, corner):
    spef = Path(folder) / (CORNERS[corner]["spef"] + ".spef")
    if not spef.is_file():
        raise Failure(f"missing SPEF {spef}")
    return str(spef)


def run_session(script, log, env, tool="openroad", time_limit=900):
    """Runs one Tcl session from the project root; the script must print 'session done' last."""
    command = [tool, "-no_splash", "-exit", "-threads", "3", str(script)]
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=time_limit)
    except FileNotFoundError:
        raise Failure(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(script).name} ran over {time_limit} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "session done" not in [line.strip() for line in text.splitlines()[-3:]]:
        tail = "\n".join(text.splitlines()[-8:])
        raise Failure(f"{Path(script).name} failed (exit {result.returncode}), see {log}:\n{tail}")
    print(f"  {Path(script).name} {env.get('VIEWS_STEP', '')} {time.time() - started:.0f} s", flush=True)
    return text


def warnings(text):
    return [line for line in text.splitlines() if line.startswith("[WARNING") or line.startswith("Warning")]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)
