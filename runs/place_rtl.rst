First placements of the RTL
===========================

These runs take the RTL listed in ``design.json`` through ``make -f flow/flow.mk ci-place`` in
``build/flow`` at 4 cores: synthesis, floorplan, SRAM column, grid, global placement, scan stitch,
repair and detailed placement, then ``flow/check_place.tcl`` and ``scripts/check_floorplan.tcl``.
The RTL changed between runs, so each figure below names the run it comes from.

First synthesis
---------------

The first synthesis ran the stock Yosys script with its generic ABC pass, on the working tree of
16:38, before the flow changes below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, with ABC buffers
     - 151,758
   * - ABC buffers (removed at the floorplan)
     - 77,661
   * - other cells
     - 74,091
   * - flops
     - 7,556
   * - clock gates (``sg13g2_slgcp_1``)
     - 163
   * - cell area without buffers, before scan
     - about 1,012,000 um2
   * - synthesis time
     - 18 min 42 s

This is far from the plan's 30,000 cells and 3,500 flops. The limit of 60,000 cells allows
90,000 logic cells in ``files.synth``, so the count passes, but the core comes out near
2,100 by 1,500 um instead of 1,760 by 1,260 um.

Synthesis without the generic ABC pass
--------------------------------------

The generic ``abc -fast`` inside Yosys's ``synth`` took most of the synthesis time, and the mapping
ABC pass that follows redoes its work. We synthesized one snapshot of the RTL (the canonical RTLIL
of 17:08) both ways and placed both.

.. list-table::
   :header-rows: 1

   * - same RTL
     - stock
     - ``SYNTH_ARGS = -noabc``
   * - synthesis time
     - 25 min 4 s
     - 1 min 23 s
   * - logic cells (no buffers)
     - 62,401
     - 65,131
   * - logic area
     - 896,621 um2
     - 919,585 um2
   * - functional setup WNS, slow, ``3_place``
     - -3.330 ns
     - -1.192 ns
   * - functional setup TNS, slow
     - -797.5 ns
     - -197.9 ns

The stock netlist's worst paths ran through about 55 levels of NAND gates in ``u_tx_in``'s work
queue, and the other one's through ``u_basis``'s products. We kept ``-noabc``, which also brings
CI's synthesis under two minutes.

SRAM column and channels
------------------------

Global-route trials (``global_route -allow_congestion`` on ``3_place.odb``, with the route-stage layer
adjustments of ``flow/global_route.tcl``, before the clock tree) showed what each column layout costs.
The RTL moved between trials, so the counts compare layouts only roughly.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow
     - cause found in the congestion report
   * - pairs spread over the core height, 186 um gaps open to cells
     - 3,082
     - 2,903 in tiles of no capacity over the macros, from cells in the gaps
   * - pairs close, 25 um gaps blocked, spare height open at both ends
     - 1,129
     - cells in one channel wired to cells in another across the coefficient pair
   * - as above, channels under soft blockages, SRAM registers placed at their pins
     - 21,752
     - 1,234 tie cells of the SRAMs' tied pins pushed west, their nets through the channels
   * - as above, scan chains in horizontal bands instead of vertical strips
     - 21,225
     - the same
   * - as above, tie cells placed beside their pins
     - 2,591
     - cells in the spare ends above and below the column wired to channel registers
   * - as above, spare ends blocked
     - 2,653
     - mouths of the channels
   * - as above, channels open to the placer again
     - 202
     - the coefficient channel's mouth only

Cells in a gap, a spare end or another channel reach a channel only around the macros, and the
global router drew such nets across them (``net30406``, from a buffer in the coefficient channel to
``u_corr.modify_delta_q[25]`` in the accumulator channel, and ``u_hist.hist_bank0.host_rdata[42]`` to an
inverter above the history pair). The gaps and spare ends are blocked now, and the registers and tie
cells at the SRAM pins are placed before global placement, so that the placer pulls each macro's own
logic into its channel. Soft blockages over the channels also pushed the correlator's
read-modify-write logic out of the accumulator channel (functional setup WNS -4.17 ns on
``u_corr.acc_bank_q.write_data``), so the channels stay open.

We tried exclusive regions for the wrappers' cells first. Global placement reported a negative
utilization for each region (``GPL-0019 Utilization: -2.232 %``), since it counted every fixed
instance of the die against the region, and stopped with ``GPL-0305 RePlAce diverged``.

Current run
-----------

RTL at commit 888b51f (working tree of 20:23), ``-noabc``, the last layout above.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesis
     - 117,145 cells, 60,288 of them ABC buffers, 56,851 logic cells, 7,994 flops, 225 clock gates
   * - cells and cell area at the floorplan
     - 62,683 cells (tie cells counted for each load), 1,011,709 um2
   * - core and die
     - 2111.52 x 1508.22 um core, 2133.60 x 1530.90 um die
   * - utilization at the floorplan
     - 52.9%
   * - registers, gates and tie cells placed at pins
     - 108 at the ports, 2,395 at the SRAM pins
   * - scan chains
     - seven core chains of 1,123 to 1,124 flops, one host chain of 130
   * - design area after detailed placement
     - 1,760,547 um2 (55%)
   * - global-route trial
     - 202 overflow, 4.32 m of wire, Metal2 45%, Metal3 46%, Metal4 14%, Metal5 11%
   * - run time at 4 cores
     - synthesis 1 min 12 s, floorplan stages 46 s, global placement 3 min 55 s, repair 1 min 43 s,
       detailed placement 1 min 38 s

.. list-table:: Timing at ``3_place``, ideal clocks, before any timing repair
   :header-rows: 1

   * - view
     - setup WNS slow
     - setup TNS slow
     - setup WNS fast
     - hold WNS slow
     - hold WNS fast
   * - flow SDC (scan_en and test_mode free)
     - -4.468 ns
     - -15,560.7 ns
     - +0.551 ns
     - -0.677 ns
     - -0.275 ns
   * - functional (both held at 0)
     - -0.640 ns
     - -80.4 ns
     - +2.061 ns
     - -0.677 ns
     - -0.275 ns

In the flow's own view the worst paths end on scan enables behind ``repair_design``'s
``sg13g2_buf_1`` fanout trees, which only timing repair after the tree sizes. The worst functional
paths end on ``u_tx_in.queue_front`` and ``u_sched.hist_wait`` (-0.64 ns). The host, stall and
asynchronous groups meet with 2.52, 1.67 and 4.49 ns to spare. Both CI checks passed.

An earlier run (RTL of 19:10, channels under soft blockages) went on through the clock tree and
``flow/cts.tcl``: the SDC was read again with the tree built (480 port delays now carry a
``-reference_pin``), and repair left a setup WNS of -1.46 ns (TNS -615 ns) at the slow corner and
+1.63 ns at the fast one, and a hold WNS of -0.45 ns on ``u_corr.acc_bank_q.u_macro/A_DIN[0]``
(``RSZ-0064``), the SRAM input hold that the plan means to cover by clocking the macros early.
``signoff run signoff/pimc.toml --early`` on a placement of the RTL gave SIGNOFF PARTIAL with lock,
sdc, constrained and exceptions passing.

Not run
-------

Routing, antennas and sign-off timing were not run on the RTL, and the clock tree not on the current
layout. The SRAM clocks are not yet advanced by 0.8 ns as the plan wants. The global-route figures
come from trials on placed databases, not from the flow's route stage.
