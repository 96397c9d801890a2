#!/usr/bin/env python3
"""Writes a copy of a pimc model whose tx_valid setup arc is larger (0.1 ns unless given), for check_views.py to reject."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
change = float(sys.argv[3]) if len(sys.argv) > 3 else 0.1
text = source.read_text()

pin = re.search(r'pin\("tx_valid"\)\s*\{.*?\n    \}', text, flags=re.S)
arc = re.search(r"timing_type : setup_rising;.*?\n      \}", pin.group(0), flags=re.S)
changed = re.sub(r'values\("([-\d.]+)"\)', lambda match: f'values("{float(match.group(1)) + change:.5f}")', arc.group(0))
start = pin.start() + arc.start()
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + changed + text[start + len(arc.group(0)):])
print(f"{target}: tx_valid setup arc {change} ns larger than in {source}")
