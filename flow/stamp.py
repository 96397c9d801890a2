"""Clear a flow stage's results when the content of its settings or hooks has changed."""
import argparse
import glob
import hashlib
import os
import sys
import time

STAGES = ["synthesis", "floorplan", "placement", "clock tree", "routing", "finishing", "eco"]


def config_section(path, stage):
    # Lines before the first stage heading belong to synthesis, so that they rerun everything
    current = "synthesis"
    lines = []
    with open(path) as handle:
        for line in handle:
            heading = line.strip()[2:] if line.startswith("# ") else None
            if heading in STAGES:
                current = heading
            if current == stage:
                lines.append(line)
    return "".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--root", required=True)
parser.add_argument("--section", required=True, choices=STAGES)
parser.add_argument("--clear", action="append", default=[])
parser.add_argument("--upstream", action="append", default=[])
parser.add_argument("inputs", nargs="*")
args = parser.parse_intermixed_args()

digest = hashlib.sha256()
digest.update(config_section(os.path.join(args.root, "flow/config.mk"), args.section).encode())
for name in args.inputs:
    path = name if os.path.isabs(name) else os.path.join(args.root, name)
    with open(path, "rb") as handle:
        digest.update(os.path.basename(name).encode() + b"\0" + handle.read() + b"\0")
# The previous stage's result counts by content, so that its rerun clears this stage even when
# this stage's own inputs are unchanged
for path in args.upstream:
    digest.update(os.path.basename(path).encode() + b"\0")
    if os.path.exists(path):
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    else:
        digest.update(b"missing")
text = digest.hexdigest() + "\n"

# Unchanged results get a new date, so that ORFS, which compares dates, doesn't rerun them after a fresh checkout
old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
if old == text:
    now = time.time()
    for pattern in args.clear:
        for path in glob.glob(pattern):
            os.utime(path, (now, now))
    sys.exit(0)

cleared = [path for pattern in args.clear for path in glob.glob(pattern)]
for path in cleared:
    os.remove(path)
os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
with open(args.stamp, "w") as handle:
    handle.write(text)
print(f"{os.path.basename(args.stamp)}: inputs changed, cleared {len(cleared)} results")
