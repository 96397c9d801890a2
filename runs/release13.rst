Release 1.3 runs
================

Release 1.3 changes the correlator (design review R4-1). The pass queue
holds 64 passes in place of 16, its head entry sits in a register of its
own, and ``PASS_PEAK`` reports the deepest fill. The top stops elaboration
at a lane count other than 3 and 4 (R4-2). The outline, floorplan, pins and
clock tree settings are those of release 1.2. Global routing needed more
room at the coefficient channel's mouth (below). Figures are sign-off's at
the slow corner in functional mode unless a line says otherwise.

Size of the change
------------------

================================ ================ ================
Figure                           release 1.2      release 1.3
================================ ================ ================
synthesized netlist (sign-off)   135,898          137,710
logic cells (sign-off ``size``)  66,022           66,912
standard-cell area (sign-off)    1,387,963 um2    1,428,200 um2
utilization at the floorplan     56.0%            57.2%
================================ ================ ================

The queue adds 432 entry flops and the head register 9, with a 64-way
selection for the head register and a second for nothing else, since the
fetch now starts from the register. The utilization moves by 1.2 points
(2.1%), all of it from these flops and their selection, and stays the
listed miss of ``flow/pending``.

Runs that decided something
---------------------------

Run R1 began three times from a clean clone with an empty build folder,
each time with ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6``, and later
stages were rerun in the same folder when a route hook changed.

* At 994d5a5 (queue of 64, head selected by a multiplexer) the tree
  stage read -0.55 ns at ``corr_hist_addr[2]`` in functional mode, on the
  path from ``u_corr.queue_head`` through the 64-way selection, the word
  address and a chain of 30 rebuffers across about 1,000 um: the queue's
  666 cells sit beside the receive side at x 184 to 922 um, and the issue
  register beside the history banks. 7f98bb5 registers the head entry. At
  the tree the same path then met timing, and the worst functional
  endpoint was a clock gate at -0.11 ns.
* At 7f98bb5 global routing ended with 62 Metal5 and 7 Metal3 overflows
  at the coefficient channel's mouth (x 1,300 to 1,500 um, y 700 to
  1,000 um), GRT-0116, with Metal4 and Metal5 at 21% and 17% of capacity
  over the die. 316 correlator cells (20,035 um2) sit in the 240 by
  410 um window west of the channel, at a density of 0.53.
* With Metal3 at 0.45 and Metal4 and Metal5 at 0 (37751cf) global routing
  converged after 8 extra iterations without overflow, and the setup
  repair reached -0.131 ns on global-route parasitics, but the incremental
  route after its 133 buffers stopped with GRT-0232, asking for 0.17 on
  Metal3.
* 1afdfec sets Metal3 to 0.2, and the run went on from global routing.

Layout of run R1
----------------

Detailed routing took 49 minutes and ended with no violation. Sign-off of
the base layout (``--only parasitics,slack,clocks,electrical``) read setup
-0.162 ns at 8 endpoints (``u_rx.est_take_bits[5]`` to
``u_rx.hold_data[344]``), hold +0.008 ns, 6 slew and 3 capacitance pins,
the host_clk root at a fanout of 16, and two register clock pins over
150 ps at the typical corner.

The ECO stage of release 1.2 brought setup to +0.049 ns and hold to
+0.042 ns and cleared every slew, capacitance and fanout miss, but it left
the two clock pins, ``hist_rdata[23]`` at 266.9 ps (264.2 before), so its
comparison found two classes worse and set the layout aside. The flop sits
350 um into the coefficient channel from the skew trim buffer that clocks
it and three other history read registers near the history banks.
``signoff run signoff/pimc.toml -D variant=eco/rejected -j 8`` on that
layout:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 271 s
   FAIL  record       13 of 18 items passed, 0 s
   figures: ... cell_area_um2=1.4282e+06 wire_length_um=4.246e+06 power_mw=65.471
     setup_slack_ns=0.049136 hold_slack_ns=0.042263 timed_endpoints=47273 ...
   SIGNOFF FAIL pimc (not signed off): 27 passed; failed: clocks, rebuilt, record;
     not applicable: lock, frozen, levels, faults

``rebuilt`` had no views to compare (none were built for this layout), and
``record`` compares against release 1.2's ``runs/signoff.csv``: cell area
(+2.9%), power (+4.0%), timed and excepted endpoints moved past 2%, and
``bench_pass_queue_peak`` is a new figure. Everything else passed: DRC, LVS,
antennas, routing, equivalence, IR drop (VDD 0.093%, VSS 0.086%), the
gate-level runs on both netlists (24 of 24), mutants and coverage. The
``lock`` check was not applicable in that folder, since it lies outside the
project's home.

Power at typical rose from 62.94 to 65.47 mW. Summed by instance from
sign-off's power report (an estimate by name: clock buffers, trim buffers
and clock gates against the rest), the clock network and gates take
42.0 mW, other flops 16.3 mW, other logic 5.9 mW, the macros 1.2 mW and
the queue's 666 cells 0.09 mW, since the synthesized queue entries sit
behind clock gates. That sum does not use release 1.2's method for its
39.9 mW of clock power, so the two are not compared here, and the cause of
the rise is not traced further in this run. Mean core_clk insertion at
slow was not measured on this layout.

68d9d3f adds a step to the ECO: a register clock pin over 140 ps of slew
in sign-off's extraction gets a buffer halfway along its clock wire. On run
R1's base layout it buffered two pins, and the ECO's repair ended at setup
+0.075 ns and hold +0.051 ns on its own estimate, with 62 cells new or
resized and 1,234 nets to route again.

The ECO stage was rerun with that step on the same base layout. Its layout
passed ``slack`` and ``clocks`` (setup +0.037 ns, hold +0.037 ns, no clock
pin over 150 ps), but the rerouted nets left ``hist_bank1`` A_DOUT[3] at
66.07 fF against 64 fF at the slow corner, and the comparison found the
clock skew class worse (0.833 to 1.043 ns, from the two new buffers), so
this layout was set aside as well:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 163 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 268 s
   figures: period_ns=8.138 setup_slack_ns=0.037009 hold_slack_ns=0.036531
   eco compare: FAIL, 1 of 106 classes worse: clock skew

The next step is to move ``hist_rdata[23]`` back beside its three siblings
(or to give the skew trim net a second buffer at the channel) instead of a
halfway buffer on one pin, and to hold the SRAM outputs' capacitance with
margin in the ECO's reroute.

Not done in this release's runs: the views, ``signoff run --record``,
``make signoff`` from a clean checkout of the final commit, ``signoff run
--release``, the stall group, EM, scan shift and the other own checks on
this layout, and the tag v1.3.
