Closure runs after the first routed layout
==========================================

The first routed layout (``route_first.rst``) ended SIGNOFF OPEN with setup
at -1.838 ns in functional mode at the slow corner, hold misses on scan data
pins, slew and capacitance on the stall's fan-out, one port register's skew
and one clock pin's slew. The runs below took the misses class by class.
All are on the RTL of 888b51f. Figures are sign-off's (extracted
parasitics, one corner a session) unless marked as the ECO's own view.

Clock structure
---------------

``cts_regions.rst`` records the new tree: core registers at 1.94 ns mean
insertion at the slow corner instead of 4.08 ns, the skew inside a gated
group at 0.045 ns instead of 0.315 ns, 65 delay buffers instead of 233, a
host_clk chain of 11 buffers instead of 31, and 516 hold buffers instead of
1,582. With it the port register's skew and the clock pin's slew pass, and
so does every hold path at every corner once the ECO has run.

Hold on the scan data pins
--------------------------

The first layout missed hold by up to 0.108 ns at the scan data pins of
``u_host`` counters (``u_corr.rotation[13]`` to
``u_host.tx_ignored_count[14]``). Timed in the flow's own view (slow and
fast in one session, the flow's constraints with ``scan_en`` free) on
sign-off's parasitics, that path gives -0.10 ns slow and -0.11 ns fast, as
sign-off does. With parasitics estimated from placement it gives +0.09 ns
and +0.16 ns. The view and the mode agree with sign-off, the parasitics do
not: the launch came through a nested gated subtree at 3.51 ns and the
capture through the ungated tree at 4.14 ns, and the extracted clock wires
moved them apart by 0.2 ns after the flow's last hold repair. The ECO stage
now repairs hold against sign-off's extracted parasitics at the slow,
typical and fast corners. The scan chains each keep to one clock (seven on
core_clk, one on host_clk), so no chain passes between the two clocks.

Port skew
---------

The port register 0.6 ns ahead of the mean, ``u_fir.lane[1].u_lane.product_real[15]``,
is the last flop of scan chain 1 and drives ``scan_out[1]`` through its
output buffer. It sat under the lane gate's nested subtree. With one level
of gating and the skew trim it lies within the bound, and the check passes.

Stall copies
------------

Synthesis keeps the stall register and its five copies. On layout A
(``make stall-group`` on sign-off's parasitics):

================================= ========== ========= ====================
Register                          Direct     Endpoints Worst setup, slow
                                  fan-out
================================= ========== ========= ====================
``u_sched.stall_sequencer``       5          122       +2.569 ns
``u_sched.stall_hist_copy``       6          122       +2.060 ns
``u_sched.stall_coef_copy``       6          22        +3.725 ns
``u_sched.stall_lane_copy``       3          104       +1.977 ns
``u_sched.stall_corr_copy``       2          311       +0.112 ns
``u_sched.stall_count_copy``      3          17        +3.410 ns
================================= ========== ========= ====================

The group holds 677 endpoints, with setup +0.112 ns and hold +0.510 ns at
the slow corner and +5.220 ns and +0.111 ns at the fast one. The final
layout's figures are in the README.

ECO
---

The ECO stage (``flow/eco.tcl``, ``make eco``) reads sign-off's parasitics
of the routed layout, splits clock nets over the fanout limit, repairs
design rules, setup and hold with all three corners loaded, routes the
changed nets again with the old wires of every touching cell removed, and
repairs antennas after detailed routing.

============================================ ============ ============ ===========
Run                                          setup, slow  TNS          hold, worst
============================================ ============ ============ ===========
first layout, before any ECO                 -1.838 ns    -201.7 ns    -0.108 ns
first layout, ECO view after repair          -0.340 ns                 met
layout A, before the ECO                     -1.505 ns    -39.6 ns     -0.114 ns
layout A, ECO view after repair              -0.378 ns    -7.2 ns      +0.051 ns
layout A, ECO view with useful skew          +0.053 ns    0.0 ns       +0.050 ns
final layout, before the ECO                 -1.018 ns    -59.9 ns     -0.139 ns
final layout, useful-skew ECO, after routing -1.833 ns    -151.2 ns    -0.462 ns
final layout, ECO, view after repair         -0.330 ns    -10.4 ns     +0.050 ns
final layout, ECO, after routing             -1.368 ns    -145.6 ns    met
============================================ ============ ============ ===========

Useful skew put tree buffers in front of the clock pins of the registers
that missed. In the ECO's view it closed setup, but after routing the
registers of ``u_sched.set_items`` were clocked 2.4 ns late where 0.5 ns was
planned, since the new clock nets had no parasitics in that view, and the
stage runs without it now.

The ECO closes hold, the clock fanout and most slew pins, but it leaves
setup worse than before it. The resizer gives the nets it creates wire-load
models (EST-0027), since extracted and estimated parasitics cannot be mixed
in one session (EST-0104), so it buffered long nets with
``sg13g2_buf_1`` (``fanout34776`` drives 169 fF at 1.07 ns slew on the
worst path). The remaining misses are logic depth: the work queue's
release path from ``close_request`` and ``form_request`` through the
scheduler into ``u_sched.set_items``, ``u_tx_in.queue_front`` and the
clock-gate enables, the lane multipliers, and the receive pairing. Their
cure is a pipeline register in the release path, which changes the
schedule by a cycle and was not made.

Two earlier attempts at the tree's knobs changed nothing:
``-balance_levels`` gave the same tree, and building without obstruction
avoidance raised the latest register from 2.272 to 2.383 ns. Booth
multipliers and carry-save adder trees in synthesis (``synth -booth
-arith_tree``) made the lane products slower at netlist level, -1.674 ns
against -1.353 ns, and the work queue paths too.
