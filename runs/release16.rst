Release 1.6 runs
================

These runs lay out the RTL of c9c6441, which mends four losses that
streams inside the rules met on release 1.5's RTL: a pass queue in
``pimc_rx`` instead of one pending pass per branch, the partner power of a
held cross request kept in ``pimc_basis`` instead of its partner's sample
ignored, a close that takes a cross value still in the multiplier as it
lands, and a final register per branch ahead of the two receive entries.
The outline, floorplan, pins, clock tree settings, flow and ECO rounds are
those of release 1.5 (638f443). Figures are sign-off's at the slow corner
in functional mode unless a line says otherwise.

Release run: run R22
--------------------

Run R22 was ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean clone
of c9c6441. Synthesis gave 154,844 cells with 11,120 flops (release 1.5:
149,954 and 10,739), and the floorplan stage 61.7% effective utilization
(``make check-floorplan``: 63.3%, the listed miss, release 1.5 62.0%). The tree stage's
repair ended at -0.008 ns on the flow's estimate, global routing had no
overflow and ended its repair at -0.371 ns (158 endpoints), and detailed
routing ended with no violation. Run R20, release 1.5's first layout, had
-0.138 ns and -0.576 ns (322 endpoints) at the same steps.

Sign-off on the routed layout before the ECO gave -0.435 ns at 163
endpoints (TNS -15.02 ns), with 3 SRAM input pins over their slew limit and
one driver at 303.9 fF against 300 fF (run R20: -0.594 ns, TNS -32.42 ns).
The worst path is the receive output word again, from an entry's label
through the pairing and the arbitration to ``rxc_q[13]``, whose last gate
drives 87 fF of wire to the west edge in 1.04 ns:

.. code-block:: text

   -0.4350  u_rx.g_branch[0].g_leave[0].slot$_DFFE_PN0P_/Q  to  rxc_q[13]$_DFF_PN0_/D
   -0.2748  ready_valid[0]$_DFF_PN0_/Q                       to  rxc_i[12]$_DFF_PN0_/D
   -0.1579  u_host.core_ready$_SDFF_PN0_/Q                   to  u_host.request_wdata[19]$_SDFFE_PN0P_/D

The ECO's first round buffered 37 weak drivers of long wires on failing
paths and 8 drivers of nets over their slew or capacitance limit, and
resized 36 cells. On global-route estimates it ended at +0.053 ns.

The later rounds ran as ``make signoff`` runs them, each judged by sign-off
on the routed result and kept only if no class of figures got worse:

================================= =========== =========== ========== =================
Layout                            Setup, slow Endpoints   TNS        Hold, slow
================================= =========== =========== ========== =================
R22 before the ECO                -0.435 ns   163         -15.02 ns  +0.034 ns
round 1 (weak drivers, limits)    -0.163 ns   14          -0.68 ns   +0.051 ns
round 2 (repair again)            -0.199 ns   24          -1.30 ns   set aside
round 3 (gated branches delayed)  -0.083 ns   11          -0.59 ns   +0.041 ns
round 4 (repair again)            -0.087 ns   9           -0.35 ns   +0.051 ns
round 5 (capture delays)          -0.011 ns   1           -0.01 ns   +0.051 ns
round 6 (capture delays)          +0.051 ns   0           0          +0.051 ns
================================= =========== =========== ========== =================

Round 4 kept a worst slack 4 ps below round 3's because its total
improved and no class was worse. Round 5 put 19 delay buffers at 18 clock
pins and clocked one launcher a clock buffer earlier, and round 6 added 2
buffers and one more launch advance. The last failing path before round 6
was ``u_rx.hold_kind[13]`` to ``rxc_i[3]`` (-0.011 ns), the receive output
word once more. Every electrical and clock check passed after each round
from the first on.

Sign-off and own checks of run R22
----------------------------------

The views of the final layout were committed at a5ea68d, and ``signoff run
signoff/pimc.toml --record`` on the build, from a clone of main at that
commit, ended **SIGNOFF PASS** with 29 checks passed and nothing pending
(``runs/signoff_release16.txt``). ``lock`` was not applicable in that
clone, which lies outside the project's folder. The sign-off run inside
``make signoff`` failed ``design`` (c9c6441 still had a thirteenth bench
run, which the bench's limit of twelve refuses), ``rebuilt`` (the checkout
held release 1.5's views) and ``record``, and its ``check-views`` failed
against the same old views. ``make check-views`` on the committed views of
a5ea68d passed. The other own checks passed on the build.

============================== ================= =================
Figure                         Run R21 (1.5)     Run R22
============================== ================= =================
setup, func, slow              +0.002 ns         +0.051 ns
setup, func, typical / fast    +1.520 / +1.924   +1.676 / +2.006
hold, worst (fast)             +0.050 ns         +0.051 ns
worst capacitance              286.1 fF          290.4 fF
port skew (slow)               0.488 ns          0.435 ns
clock slew                     41.8 ps           49.1 ps
IR drop (VDD)                  0.095%            0.084%
power (typical)                70.2 mW           70.6 mW
logic cells                    72,851            75,107
standard-cell area             1,637,062 um2     1,685,471 um2
stall group setup / hold, slow +1.158 / +0.499   +0.511 / +0.372
core_clk insertion, mean slow  2.171 ns          2.139 ns
EM segments over               0 of 955,402      0 of 972,365
model check, slow / fast       42 / 32 ps        33 / 24 ps
============================== ================= =================

The run took 15,607 s from the clean clone to the end of its own checks
at 8 threads. What was not run on this layout: the extra DRC decks
(``extra_rules = false``, as for every earlier release), and no gate-level
run with wire delays.

``signoff run --release`` on the same build, from the project's checkout at
bffd1af, ended SIGNOFF PASS with 31 checks passed, ``lock`` and ``record``
(19 of 19 figures) among them (``runs/signoff_release16_release.txt``).
Both runs note that the ``rtl`` check compares 32 of 35,202 points of the
final netlist, bits of ``u_rx.final_data``, with the RTL by 20,000 random
cycles only.
