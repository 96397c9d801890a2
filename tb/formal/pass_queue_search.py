#!/usr/bin/env python3
"""Deepest fill of the pass queue count over its first rounds, by search of the counter model's states."""
import sys
from collections import defaultdict
SPACING = int(sys.argv[1]) if len(sys.argv) > 1 else 17
ROUNDS = int(sys.argv[2]) if len(sys.argv) > 2 else 6
LCAP, LREF, BCAP, BREF = 60, 48, 16, 4

def prune(points):
    # points: set of (W, L, B); keep maximal
    pts = sorted(points, reverse=True)
    keep = []
    for p in pts:
        dominated = False
        for q in keep:
            if q[0] >= p[0] and q[1] >= p[1] and q[2] >= p[2]:
                dominated = True; break
        if not dominated:
            keep.append(p)
    return keep

# state key (O, N, s, e) -> list of (W, L, B)
front = {(8, 8, SPACING, 0): [(0, LCAP, BCAP)]}
best = 0
t = 0
for rnd in range(ROUNDS):
    for p in range(64):
        new = defaultdict(set)
        for (O, N, s, e), pts in front.items():
            for (W, L, B) in pts:
                asked = W > 0 and e == 1
                for a in ((0, 1) if O + N > 0 else (0,)):
                    O1, N1 = O, N
                    if a:
                        if O1 > 0: O1 -= 1
                        else: N1 -= 1
                    if p == 10:
                        O1, N1 = N1, 8
                    # cycle kinds: stall, busy, lost, free
                    kinds = []
                    if s >= SPACING: kinds.append('stall')
                    if L > 0: kinds.append('busy')
                    if asked and B > 0: kinds.append('lost')
                    kinds.append('free')
                    for k in kinds:
                        stall = k == 'stall'
                        L1 = L - (k == 'busy'); B1 = B - (k == 'lost')
                        g = (k == 'free' and asked)
                        W1 = W + a - g
                        e1 = 1 if (W > 0 and (e == 1 or not stall)) else 0
                        s1 = 1 if stall else min(SPACING, s + 1)
                        if p == 63:
                            L1 = min(LCAP, L1 + LREF); B1 = min(BCAP, B1 + BREF)
                        new[(O1, N1, s1, e1)].add((W1, L1, B1))
                        if W1 > best: best = W1
        front = {k: prune(v) for k, v in new.items()}
        t += 1
        size = sum(len(v) for v in front.values())
        maxw = max(w for v in front.values() for (w, _, _) in v)
        print(f'round {rnd} phase {p} states {size} max W now {maxw} best {best}', flush=True)
