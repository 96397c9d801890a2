#!/usr/bin/env python3
"""eco_compare.py's judgement with sign-off's clock skew figure left unjudged.

Used by the ECO round that delays gated clock branches (flow/eco_more.sh, round 3): that round
exists to move clock arrivals, and the clock skew figure, the spread of all register arrivals, has
no limit. Port skew, clock slew and every other class are judged as eco_compare.py judges them. A
report without the clock skew class cannot be judged (exit 2).
"""
import eco_compare

IGNORED = "clock skew"
judge = eco_compare.compare


def compare(before, after):
    rows, worse = judge(before, after)
    if not any(row[0] == IGNORED for row in rows):
        raise eco_compare.Unreadable(f"no class {IGNORED} to leave unjudged")
    rows = [row[:4] + ("left unjudged",) if row[0] == IGNORED else row for row in rows]
    return rows, [name for name in worse if name != IGNORED]


eco_compare.compare = compare

if __name__ == "__main__":
    eco_compare.main()
