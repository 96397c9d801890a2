ECO stage that sign-off judges
==============================

The ECO stage (``flow/eco.tcl``, ``make eco``) takes the routed layout
(variant base), repairs it against sign-off's extracted parasitics, routes
the changes and writes the variant eco. Sign-off's timing groups then run on
both layouts, and ``scripts/eco_compare.py`` compares their figures class by
class. When any class is worse than before, the ECO's results are moved to
``results/ihp-sg13g2/pimc/eco/rejected/`` and the stage fails, so the base
layout stands (``signoff run signoff/pimc.toml -D variant=base``).

Every run below is on a copy of release 1.0's base layout
(``build/flow/results/ihp-sg13g2/pimc/base/6_final.odb`` of ``make signoff``
from a clean checkout of ff472d3, flow inputs of 8c9d71c) in ``build/ecodev/flow``, made by
``make -f flow/flow.mk eco-run WORK_HOME=$PWD/build/ecodev/flow NUM_CORES=4
Sign-off's figures (``--only parasitics,slack,clocks,electrical``,
extracted parasitics, one corner a session) of the base layout and of run
2's ECO layout, from ``build/ecodev/flow/signoff/base/report.json`` and
``eco/report.json``:

======================================= ======================== ========================
Class                                   base layout              after the ECO (run 2)
======================================= ======================== ========================
setup, func, slow                       -1.018 ns                -0.706 ns
setup TNS, func, slow                   -59.91 ns, 229 endpoints -45.25 ns, 125 endpoints
hold, slow                              -0.139 ns, 4 endpoints   -0.009 ns, 1 endpoint
hold, typical                           -0.050 ns                +0.020 ns
hold, fast                              -0.011 ns                +0.029 ns
slew pins over, slow (worst)            31 (4.144 ns)            27 (4.134 ns)
capacitance pins over, slow (worst)     3 (347.0 fF)             2 (347.1 fF)
fanout pins over                        1 (host tree root, 16)   0
clock skew                              0.430 ns                 0.432 ns
port skew, core_clk, slow               0.190 ns                 0.188 ns
clock-pin slew, typical                 75.1 ps                  71.3 ps
======================================= ======================== ========================

The comparison passed with none of its 106 classes worse
(``reports/ihp-sg13g2/pimc/eco/eco_compare.txt``), and the stage ended
with exit 0 after 69 minutes (the base layout's sign-off run was reused).
The worst capacitance excess rose by 0.1 fF, inside its tolerance, and the
clock skew by 2 ps. The one hold miss left, 9 ps at
``u_corr.acc_bank_q.u_macro/A_ADDR[0]`` at the slow corner, was met with
its 50 ps margin in the ECO's view._JOBS=4``.

Parasitics of new and changed nets
----------------------------------

The stage reads sign-off's SPEF at the slow, typical and fast corners,
starts an incremental global route, and sets the resizer's parasitics
source to detailed routing (``est::set_parasitics_src detailed_routing``).
In that mode OpenROAD 26Q2 leaves the SPEF on every net that has wires and
times each net the repair creates on its incremental global route, so no
net falls back to wire-load models (no EST-0027 in the log). The release's
ECO ran without a source and gave its new nets wire-load models.

What OpenROAD here does not support shaped the rest:

- The global router passes over every net that has detailed wires
  (``Routed nets: 0`` on the whole layout, also with the nets' guides
  cleared and their wire type unset). A changed net that keeps its wires
  therefore keeps its old SPEF, and a net whose pins moved is only partly
  annotated until sign-off extracts it again.
- ``repair_design`` in this mode builds each buffer tree from the net's
  global route and stopped at the first net with wires (RSZ-0074), even
  after the wires of the 22 nets over a limit had been removed and those
  nets routed globally. Removing a net's wires also drops its SPEF at once
  (setup read +0.845 ns until the resizer ran). The stage runs without
  ``repair_design``, and slew and capacitance misses stay as they came.
- Each new buffer is legalized by the detailed placer, which crashed with
  signal 8 in ``Opendp::pointOffMacro`` until one ``detailed_placement``
  had run, with every cell locked.
- Re-extraction inside the stage (OpenRCX after detailed routing, then
  another round) was not tried. Sign-off's extraction after the stage is
  the only check on the changed nets.

Setup is repaired by sizing and pin swaps only (``repair_timing -sequence
sizeup,swap``), so the setup repair adds no net. Hold repair inserts delay
buffers next to their loads, on nets timed on their global routes.

Sizing cannot help a gate that has no larger size. Ahead of the setup
repair, every net on a path below zero at the slow corner whose driver
shows more than 0.5 ns of slew gets an ``sg13g2_buf_8`` beside the driver
for all its loads (``eco_weak_*``), and its new net is timed on its global
route. Run R20 showed the case: its CTS-stage layout had the last gate of
the ``rxc_*`` output word, an ``sg13g2_nand4_1``, drive 67 to 88 fF of
wire at 1.2 to 1.6 ns of slew, 1.0 to 1.3 ns of the path. On run R19's
base layout, in trials of the stage that stopped before the sizing, the
electrical drive buffers left the stage's own estimate at -0.407 ns (TNS
-8.5 ns), and 29 such buffers after them took it to -0.311 ns (TNS
-2.9 ns). These are estimates on global routes, not layouts.

Later rounds (``flow/eco_more.sh``, target ``eco-clock``, which
``make signoff`` runs after ``eco``) start from the stage's result when
sign-off's figures still miss. Round 3 (``flow/eco_clock.tcl``) runs
``flow/eco.tcl`` with one step spliced in ahead of the sizing: the clock
gates' branches leave the ``core_clk`` tree at its root, apart from the
register tree's trunk, so a gated register that captures from the register
tree can see its clock 0.4 ns early with no common path for pessimism
removal to give back. Each clock gate above the capturing register of a
path below zero at slow gets up to three ``sg13g2_buf_16`` at its clock
input, 0.11 ns each, as many as the setup slack of its own registers as
launchers allows less 0.1 ns; the hold repair of ``eco.tcl`` follows. Round
4 is ``flow/eco.tcl`` once more, from round 3's result, when that stood and
still misses. On run R20's first-round layout, in a trial that stopped
after the step, 131 buffers ahead of 45 gates took the estimate from
-0.281 ns (TNS -8.7 ns) to -0.171 ns (TNS -0.3 ns), with hold at -0.061 ns
before its repair (an estimate, not a layout).

A later round stands only if no class of figures gets worse, with one
exception: round 3 exists to move clock arrivals, so its comparison leaves
sign-off's clock skew figure (the spread of all register arrivals, which
has no limit) unjudged (``scripts/eco_compare_skew.py``, which cannot
judge a report without that figure). Port skew, clock slew and every slack class are
judged as in the first two rounds. On run R20, round 3 took setup at slow
from -0.281 to -0.139 ns and TNS from -8.68 to -0.34 ns, and widened the
clock skew figure from 0.772 to 0.840 ns, which set it aside before the
exception was written. A mark in the stage's results
(``6_eco_clock.txt``) keeps the rounds from running twice on one result.

Rounds 5 and 6 (``flow/eco_skew.sh``, target ``eco-skew``, which
``make signoff`` runs after ``eco-clock``) start from the result of the
earlier rounds when sign-off's figures still miss. Each runs
``flow/eco_skew.tcl``: ``flow/eco.tcl`` with two steps spliced in ahead of
the sizing.

- Capture delays. Each register that captures a path below 0.05 ns at slow
  gets an ``sg13g2_buf_2`` at its own clock pin, one a pass and four at
  most, while the paths it launches keep 0.1 ns of setup and its functional
  data input keeps 0.05 ns of hold at every corner after a step of 0.15 ns
  (a buffer gives about 0.1 ns). A clock gate whose enable misses is
  delayed at its clock input within the same limits for its registers. A
  register on a port path is delayed only while its clock stays no later
  than the latest port register's, so that port skew cannot widen.
- Launch advances. Where the capture may not move and the path misses, the
  launching register's clock pin moves from its clock buffer's output to
  that buffer's input (an ``sg13g2_buf_*``, so a gated register stays
  behind its gate), twice at most, while the net there keeps to the fanout
  of 8, the register's own captures keep 0.1 ns of setup and its launches
  0.05 ns of hold. Both clock nets lose their wires and are routed again.
- Capacitance margin. Each driver of a signal net within 2% of its cell's
  capacitance limit at slow (from the slow Liberty file) is resized to the
  next size of its kind with a larger limit. On run R20 sign-off read
  300.6 fF on ``place27504/X`` (an ``sg13g2_buf_1``, limit 300 fF), while
  ``flow/eco.tcl``'s own timing of the same SPEF found no pin over, so
  its drive buffer step passed it over.

They are judged like round 3 (``scripts/eco_compare_skew.py``), and a mark
(``6_eco_skew.txt``) keeps them from running twice on one result.

Comparison
----------

``scripts/eco_compare.py`` reads the ``report.json`` of
``signoff run signoff/pimc.toml --only parasitics,slack,clocks,electrical``
on each layout (``$(WORK_HOME)/signoff/base`` and ``$(WORK_HOME)/signoff/eco``,
one file target each, run again when the layout, the constraints or the
sign-off configuration change). Its classes and tolerances:

============================================== ===================== ===========
Class                                          Figure                Tolerance
============================================== ===================== ===========
setup, hold, recovery, removal, output and     worst slack           5 ps
pulse-width slack, each mode and corner
setup and hold TNS, each mode and corner       missed in all         0.05 ns
slew, capacitance and fanout, each mode and    pins over the limit   0
corner
the same                                       worst excess          5 ps, 1 fF, 0
port skew, each mode, corner and clock         skew from the mean    5 ps
clock-pin slew at typical                      worst slew            1 ps
clock skew (``clock_skew_ns``)                 spread of arrivals    5 ps
nets without parasitics, each corner           count                 0
ports without a buffer                         count                 0
============================================== ===================== ===========

A class with a bar is worse when it misses the bar after the ECO and
either met it before or lost more than its tolerance. Clock skew has no
bar and is worse when it lost more than 5 ps. Every item of the four
checks that passed before must pass after. A missing check, item or
figure, or a line the script does not parse, ends it with exit 2, which
fails the stage as a worse class does (exit 1).

The comparison was seen to fail on crafted pairs in
``tests/cases/eco_compare/`` (``make -f flow/flow.mk eco-compare-cases``).
``worse.json`` takes setup at the slow corner from -1.018 to -1.368 ns
(TNS -59.9 to -145.6 ns) and hold at the fast corner from +0.003 to
-0.001 ns, inside the 5 ps tolerance. Both fail, the hold class because it
met its bar before. ``same.json`` loses 3 ps of setup and passes, and
``truncated.json`` lacks the electrical check and ends with exit 2. On
real reports, sign-off's run on the base layout against release 1.0's
ECO layout (``build/signoff/pimc/report.json`` of that clean run)
fails on setup WNS and TNS at the slow corner and on the worst
capacitance excess (47.0 to 48.2 fF over 300 fF), so this stage would have
set the release's ECO aside.

Runs
----

The ECO's own view (all three corners in one session, sign-off's SPEF on
unchanged nets, global routes on new ones) of run 2:

=============================== ============ ========== ========== ===== ===========
View                            setup, slow  TNS, func  hold       slew  capacitance
=============================== ============ ========== ========== ===== ===========
before the ECO                  -1.018 ns    -59.9 ns   -0.139 ns  31    3
after repair, before routing    -0.365 ns    -11.3 ns   +0.050 ns  27    3
=============================== ============ ========== ========== ===== ===========

The repair split the host tree's root (16 loads) behind two
``sg13g2_buf_16``, resized 224 cells up, swapped pins on 211 and inserted
36 hold buffers. ``report_parasitic_annotation`` after it finds the same
537 unannotated drivers as before (unloaded outputs such as
``s_axi_wstrb``), so every new net carries parasitics, and 411 partly
annotated ones, the changed nets that keep their old SPEF. Detailed
routing with the wires of 2,797 nets removed ended with 0 violations after
five passes (28 minutes at 4 threads), and one antenna diode took another
22 minutes of routing.

Sign-off's figures (``--only parasitics,slack,clocks,electrical``,
extracted parasitics, one corner a session) of the base layout and of run
2's ECO layout, from ``build/ecodev/flow/signoff/base/report.json`` and
``eco/report.json``:

======================================= ======================== ========================
Class                                   base layout              after the ECO (run 2)
======================================= ======================== ========================
setup, func, slow                       -1.018 ns                -0.706 ns
setup TNS, func, slow                   -59.91 ns, 229 endpoints -45.25 ns, 125 endpoints
hold, slow                              -0.139 ns, 4 endpoints   -0.009 ns, 1 endpoint
hold, typical                           -0.050 ns                +0.020 ns
hold, fast                              -0.011 ns                +0.029 ns
slew pins over, slow (worst)            31 (4.144 ns)            27 (4.134 ns)
capacitance pins over, slow (worst)     3 (347.0 fF)             2 (347.1 fF)
fanout pins over                        1 (host tree root, 16)   0
clock skew                              0.430 ns                 0.432 ns
port skew, core_clk, slow               0.190 ns                 0.188 ns
clock-pin slew, typical                 75.1 ps                  71.3 ps
======================================= ======================== ========================

The comparison passed with none of its 106 classes worse
(``reports/ihp-sg13g2/pimc/eco/eco_compare.txt``), and the stage ended
with exit 0 after 69 minutes (the base layout's sign-off run was reused).
The worst capacitance excess rose by 0.1 fF, inside its tolerance, and the
clock skew by 2 ps. The one hold miss left, 9 ps at
``u_corr.acc_bank_q.u_macro/A_ADDR[0]`` at the slow corner, was met with
its 50 ps margin in the ECO's view.

A first run of the same script routed the same changes but ended before
writing its database, because ``flow/eco.tcl`` was edited while OpenROAD
was still reading it.

Slew and capacitance at the drivers
-----------------------------------

From a5283ea the stage reads sign-off's slew and capacitance misses on the
base layout and puts an ``sg13g2_buf_4`` at the driver of each signal net
behind them, which takes every load, so that the weak cell drives only a
stub and the extracted wire keeps its shape. Clock and port nets are left
as they are. On run F's base layout (``release11.rst``) that was six nets
behind all 11 slew pins (the history read data, SRAM data and address, one
clock-gate enable), and sign-off's extraction of the result had no pin of
them left over. It had four other pins over by up to 3 ps, which the
ECO's routes had moved from within 3% of their limit: three pins of one
net from 2.449 to 2.511 ns (limit 2.507 ns) and ``u_coef.coef_bank1``
A_WEN from 0.589 to 0.5955 ns (limit 0.5952 ns).

From 1d8f773 every net with a pin within 5% of its slew limit counts as a
miss too. The cells' limit is the library's ``default_max_transition``,
which every cell pin carries, and the SRAM input pins' limit is the
smallest ``max_transition`` of their Liberty files. On run F's base layout
that took 10 nets, and sign-off on the result (run F2) found no pin over
its slew, capacitance or fanout limit at any corner, with setup +0.233 ns
at slow and hold +0.043 ns at fast. The comparison passed with none of 106
classes worse.

Open points
-----------

- A changed net that keeps its wires keeps its old SPEF in the ECO's view.
  Resizing hardly moves such a wire, but after a pin swap or a hold buffer
  the net is only partly annotated (411 drivers in run 2), and its delay in
  that view is a guess until sign-off extracts it.
- The stage does not run ``repair_design``, which cannot run here
  (RSZ-0074). Its slew and capacitance repair is one buffer at a net's
  driver, which fixes a weak driver but not a net whose wire alone is too
  long for an ``sg13g2_buf_4``. Capacitance has no margin.
- A figure that still meets its bar may lose margin without failing the
  comparison (hold at the fast corner may fall from +0.039 to +0.001 ns).
  TNS uses one absolute tolerance, however many endpoints miss.
- Only sign-off's timing groups judge the ECO here. Routing, antennas, DRC
  and LVS of the ECO's layout are left to the full sign-off run.
- Sign-off finds a variant under ``build/flow``, so for another WORK_HOME
  the stage names it by a relative path from
  ``build/flow/results/ihp-sg13g2/pimc``, which must exist.
- The hold margin of 50 ps in the ECO's view left 9 ps of hold at one
  SRAM address pin after routing.
- A rejected ECO runs again, for about an hour, at every ``make eco``
  until its inputs change.
