Integration notes
=================

Vieques-PIMC is delivered as one flat hard macro, ``pimc``, on IHP SG13G2.
The die is 2,133.60 x 1,530.90 um and the block brings its own power grid,
clock trees and scan chains. This page lists what the chip around it has to
provide and what it can rely on. Port timing and registers are in
``interface.rst``.

The committed views are those of run R22 in ``runs/release16.rst`` (the
RTL of c9c6441, ECO round 6), committed at a5ea68d. That layout is signed
off: ``signoff run --record`` on its build ends SIGNOFF PASS. Figures
marked (run R22) come from it, with its sign-off parasitics and report.
Figures marked (run R21) come from release 1.5's signed-off layout, the
RTL of aa49785 in ``runs/release15.rst``, and figures marked (run R20)
from that layout before its ECO rounds 5 and 6; they were not read again
on run R22. Figures marked (run
R15) come from the final layout of run R15 (the RTL of 6aa5338, views of
be46b4d, setup -0.827 ns), whose clock, scan and path figures were not read
again on runs R20 and R21. Release 1.4 (run R12 in ``runs/release14.rst``) is
the signed-off layout before it.
Figures marked (release 1.3) come from the final
layout of release 1.3 (run R1 in ``runs/release13.rst``). Figures marked (release 1.2) come from
release 1.2's final layout (run H4 in ``runs/release12.rst``). Clock arrivals and the
paths between the clocks were read with OpenSTA on the layout's slow and fast
SPEF in functional mode, with the block's constraints and their 5% derates
(``make clock-figures``).

Pins
----

Every signal pin is a 0.2 x 1.0 um shape on the die edge, on the tracks of
its layer. The sides and the order are set by ``flow/pins.tcl`` and frozen
with the outline, so the positions below, read from the final
database, hold for later layouts as well. The east edge has no pins, because
the SRAM column fills the east of the core.

.. list-table::
   :header-rows: 1
   :widths: 8 10 56 26

   * - Edge
     - Layer
     - Ports, in order
     - Span (um)
   * - north
     - Metal2
     - ``tx_valid``, ``tx_branch[0:2]``, ``tx_i[0:15]``, ``tx_q[0:15]``,
       west to east at a pitch of about 20 um
     - x 324.48 to 1,024.80
   * - west
     - Metal3
     - ``rxc_*`` and ``rx_*`` interleaved bit by bit, from the south
       ``rxc_q[0]``, ``rx_q[0]``, ``rxc_q[1]`` up to ``rx_q[15]``, then the
       I buses, the branches and ``rxc_valid``, ``rx_valid``, at a pitch of
       about 10 um
     - y 410.34 to 1,120.56
   * - south
     - Metal2
     - AXI4-Lite from the west: write address, write data and strobes,
       write response, read address, read data and response
     - x 31.20 to 1,079.04
   * - south
     - Metal2
     - ``scan_in[0:7]``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``core_clk``, ``host_clk``, ``host_rst_n``, ``scan_out[0:7]``
     - x 1,125.12 to 1,318.08
   * - top
     - TopMetal1
     - ``VDD`` and ``VSS``, 42 vertical straps each, 2.2 um wide, 50.4 um
       pitch per net, the first ``VSS`` strap nearest the west edge
     - x 23.64 to 2,115.24

The data ports are timed against budgets that count from the clock arrival
at the block's port registers (the mean arrival of the tree), so the chip
balances its own launch and capture flops against that arrival (see
Clocks).

=============== ======== ============ ===============================================
Interface       Clock    Budget       Note
=============== ======== ============ ===============================================
receive         core_clk 5.3 ns in    captured at the west edge, because the
                                      decimator's last rounding stage is
                                      unregistered and crosses the die
corrected       core_clk 5.3 ns out   launched from registers at the west edge
transmit        core_clk 3.6 ns in
AXI4-Lite       host_clk 7.3 ns both  readies registered
scan and test   both     2 ns         ``test_mode`` and ``scan_en`` are held at 0
                                      in functional mode
=============== ======== ============ ===============================================

Clocks
------

``core_clk`` (122.88 MHz) and ``host_clk`` (61.44 MHz) must come from one
source, with every rising edge of ``host_clk`` at the pin aligned with a
rising edge of ``core_clk``. The block uses rising edges only.

Each clock has one tree, rooted at its pin on the south edge. The
``core_clk`` tree reaches the core registers 2.23 to 2.91 ns after the pin
at the slow corner (run R15). The SRAM clock pins hang on a branch
of their own, tapped from the tree ahead of the registers to meet the
macros' input hold, and are reached 0.64 ns before the core registers' mean
at the slow corner (run R15). ``host_clk`` has a smaller tree behind
a short chain of tree buffers at its pin, which is meant to bring the host
registers to the core registers' mean arrival. In the final layout the chain
holds 18 buffers, which the clock leaves 1.88 ns after the pin, and the host
registers' mean lies 0.19 ns after the core registers' mean at the slow
corner and 0.12 ns after it at the fast corner (run R15).

The 36 registers that drive ``rxc_*`` take ``core_clk`` later than the other
core registers, through a chain of tree buffers at each of their leaf nets
that the flow sets 0.3 ns after the skew trim's target (``flow/cts.tcl``).
Their data come through the receive pairing and the output arbitration,
the deepest logic of the block, while their port paths have time to spare
against the 5.3 ns output budget. The corrected outputs therefore change
that much later after the budget's reference than the other outputs do,
inside the budget.

The port budgets count from the mean arrival of each clock at its registers,
so the chip balances its own launch and capture flops against that arrival.
The arrivals below lie midway between the early and the late arrival, as the
budgets take them, so the derates cancel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arrival after the pin (run R15)
     - ``core_clk``
     - ``host_clk``
   * - registers, mean (budget reference), slow
     - 2.45 ns
     - 2.64 ns
   * - registers, mean (budget reference), fast
     - 1.05 ns
     - 1.17 ns
   * - registers, slow
     - 2.23 to 2.91 ns
     - 2.57 to 2.74 ns
   * - registers, fast
     - 0.95 to 1.20 ns
     - 1.14 to 1.21 ns
   * - SRAM clock pins, slow
     - 1.78 to 1.83 ns
     - none
   * - SRAM clock pins, fast
     - 0.73 to 0.76 ns
     - none

The paths between the two clocks are timed, with no synchronizer on them,
and the constraints model both clocks as ideal at the pins with no skew
between them. Any skew that the chip leaves between the two pins therefore
comes out of those paths. A ``host_clk`` edge that comes early takes from
the hold of host-to-core paths and the setup of core-to-host paths, and a
late one takes from the other two.

======================== =============================== ==============================
Paths                    Worst setup slack, slow         Worst hold slack, fast
                         (run R15)                       (run R15)
======================== =============================== ==============================
host_clk to core_clk     0.861 ns                        0.266 ns
core_clk to host_clk     1.495 ns                        0.094 ns
======================== =============================== ==============================

With the pins aligned, every path between the clocks meets setup and hold
at every corner (run R15). The chip may bring ``host_clk`` to its pin
at most 0.266 ns before ``core_clk`` (the hold of the host-to-core paths)
and at most 0.094 ns after it (the hold of the core-to-host paths), and the
skew it leaves between the two pins must lie in that window. The late side
was 0.123 ns in release 1.4, 0.186 ns in run R5, 0.070 ns in release 1.3
and 0.262 ns in release 1.2. The worst core-to-host hold path is now
``u_host.core_err`` to ``s_axi_bresp[1]``.

Resets
------

Each domain has its own active-low reset, which is asserted asynchronously
and released through two flops of its own clock in ``pimc_reset_sync``.
The release needs no timing from the chip. The registers that the other
domain samples and those that drive the SRAM macro pins take a copy of the
reset that falls only at a clock edge. Both copies are released by the same
flop, so every register of a domain leaves reset at one edge. Each reset
must stay low across at least one rising edge of its own clock.

The sequence at power-up is as follows.

1. Start both clocks and hold ``core_rst_n`` and ``host_rst_n`` low for at
   least four ``host_clk`` cycles.
2. Release both, in any order and at any time. The third rising edge of
   each clock after its release is the first at which that domain acts.
3. The host polls ``HOST_STATUS`` until ``core_ready`` is 1, then writes
   ``PARTNER``, ``SHIFT`` and a coefficient set and commits it
   (``interface.rst``, Using the block).
4. Samples can start at any time. The transmit input ignores them until the
   first branch-0 sample, so every branch starts in the same round.

Either reset can be used alone later. A core reset leaves the host side
running and ends an accepted core-domain access with SLVERR. A host reset
drops the AXI transfer in flight and leaves the core running with its last
configuration. With ``test_mode`` at 1 the resets bypass the synchronizers
and come straight from the pins, so the tester holds both high during shift.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. The flow replaces
the flops with scan flops and stitches the chains by location after global
placement, one clock per chain, and records the lengths in
``scan_chains.txt``. Together the chains hold every flop of the netlist,
10,739 (run R15). In shift, ``test_mode`` and ``scan_en`` are 1, every
clock gate (``sg13g2_slgcp_1``) is open through its ``SCE`` pin, and both
clocks run at 40 ns (25 MHz) with their rising edges aligned.

===== =============== ================ ========== =====================
Chain Input           Output           Clock      Length (run R15)
===== =============== ================ ========== =====================
0     ``scan_in[0]``  ``scan_out[0]``  core_clk   1,516
1     ``scan_in[1]``  ``scan_out[1]``  core_clk   1,516
2     ``scan_in[2]``  ``scan_out[2]``  core_clk   1,516
3     ``scan_in[3]``  ``scan_out[3]``  core_clk   1,515
4     ``scan_in[4]``  ``scan_out[4]``  core_clk   1,516
5     ``scan_in[5]``  ``scan_out[5]``  core_clk   1,516
6     ``scan_in[6]``  ``scan_out[6]``  core_clk   1,515
7     ``scan_in[7]``  ``scan_out[7]``  host_clk   129
===== =============== ================ ========== =====================

Only the shift mode is constrained and signed off. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 has no constraints of its own.

Power
-----

The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the
chip, and the grid assumes the chip's straps there as follows.

- ``VDD`` and ``VSS`` straps run east to west across the block, 10 um wide,
  with a pitch of 100 um for each net, so the nets alternate every 50 um.
- The set is centred in the core, with the lowest strap ``VDD`` at
  y 40.45 um and the lowest ``VSS`` strap at y 90.45 um, 15 straps per net.
- Every crossing with a TopMetal1 strap of the same net is joined through a
  via array, 630 crossings per net.

The static IR-drop analysis feeds the grid at exactly those crossings. The
block's budget is 2% of the supply per rail, from the crossings down to the
cell rails, and it uses 0.084% (1.01 mV) on ``VDD`` and 0.075% (0.90 mV)
on ``VSS`` (run R22). The chip's own drop down to TopMetal2 adds to these.
The figures hold for ``VDD`` lowest. With ``VSS`` lowest every feed point
moves 50 um along its strap, and the analysis has to be repeated. The power
at the typical corner is 70.6 mW on the bench workload, glitches left out,
of which 46.8 mW is in the clock network (run R22).

SRAM test pins
--------------

The six SRAM macros sit behind ``pimc_sram_1p`` and ``pimc_sram_2p``, which
tie their test pins inside the block. No BIST pin reaches the boundary.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Tied to
     - Effect
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - the functional pins drive the array
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and their ``B_``
       counterparts
     - 0
     - unused
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the kit's recommended internal timing
   * - two-port macros: ``A_REN``, ``B_WEN``, ``B_DIN``, ``B_BM``
     - 0
     - port A only writes, port B only reads, ``A_DOUT`` is left open
   * - two-port macros: ``A_BM``
     - all 1
     - every write is a full word

The macros are not on the scan chains, which see their outputs only through
the capture registers. The host can write and read back the coefficient
macros through the coefficient window, and can only read the history and
accumulator macros.

Keep-outs
---------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid over
the whole outline. The chip may use only TopMetal2 over the block, and its
supply straps there must lie where Power describes them. The core sits
11.04 um inside the die on the west and east and 11.34 um on the south and
north. That margin holds no cells, only the pins, their wires and the ends
of the TopMetal1 straps. The chip must leave room to reach the pins on
Metal2 at the north and south edges and on Metal3 at the west edge. The east
edge has no pins.

Hand-off views
--------------

``make views`` writes the views of the final database
(``build/flow/results/ihp-sg13g2/pimc/eco/6_final.odb``, or ``VIEWS_DB``)
into ``build/views``. The SPEF comes from the sign-off run on the same
layout, and the target stops if sign-off extracted another database. The LEF
abstract and both Liberty models are also committed under ``views/``, and
sign-off holds them to the ones that ``make views`` has just written. The
typical corner has no view of its own.

======================================= ===================== ======= ==================================================
File                                    Corner                Mode    Use
======================================= ===================== ======= ==================================================
``pimc.gds``                            none                  none    chip assembly, DRC and LVS (the GDS as streamed)
``pimc.lef``                            none                  none    chip floorplan, placement and routing
``pimc_slow.lib``                       slow, 1.08 V, 125 C   func    chip setup timing
``pimc_fast.lib``                       fast, 1.32 V, -40 C   func    chip hold timing
``pimc.v``                              every corner          both    chip netlist, flat timing, gate-level simulation
``pimc_pg.v``                           none                  none    chip LVS and supply connection checks
``pimc_slow.spef``, ``pimc_fast.spef``  its own               both    flat timing of the chip with ``pimc.v``
``pimc_func.sdc``, ``pimc_shift.sdc``   every corner          its own the block's constraints for ``pimc.v`` with its SPEF
======================================= ===================== ======= ==================================================

The LEF abstract gives the signal pins on Metal2 and Metal3 and the supply
pins ``VDD`` and ``VSS`` on their TopMetal1 straps, with obstructions from
Metal1 to TopMetal1. Each SDC is written by OpenSTA from the mode's
constraints on the routed database and reads alone in OpenSTA on ``pimc.v``
with both SPEF files. Its port delays name the clock pin of the budget's
reference register, so it needs ``pimc.v``. A chip that times the block
through its Liberty model uses the model's clock latency instead.

Liberty models
~~~~~~~~~~~~~~

The models are written by OpenSTA's ``write_timing_model`` in functional
mode, one corner at a time. Every data port has a setup and a hold arc to its
clock, every output a clock-to-output table over its load, and each clock
pin gives the latency of its tree.

=========== ======================= =======================
Clock pin   Slow, ns (min to max)   Fast, ns (min to max)
            (run R15)               (run R15)
=========== ======================= =======================
core_clk    1.545 to 2.706          0.660 to 1.166
host_clk    2.542 to 2.871          1.126 to 1.267
=========== ======================= =======================

Note the following about the models.

- ``test_mode`` and ``scan_en`` have no arcs, since functional mode holds
  them at 0. Scan shift is timed with ``pimc_shift.sdc`` on the netlist.
- ``s_axi_wstrb``, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` have no arcs,
  because the strobes are not read and the two response bits are constant.
- ``core_rst_n`` and ``host_rst_n`` carry only a setup arc to their clock.
  The block bounds reset assertion with ``set_max_delay 8.138
  -ignore_clock_latency``, which a cell's arc cannot hold, so the chip must
  give the two resets that bound itself.
- The models carry no on-chip variation, because ``write_timing_model``
  leaves the derates out. A chip's derates scale the clock-to-output arcs
  but not the setup and hold values, so with the block's 5% derates the
  model is optimistic at the inputs (below). The chip must keep that margin
  in its input budgets.

Model check
~~~~~~~~~~~

``make check-views`` times the block as one cell in a wrapper netlist, with
the committed models, and compares every port with the flat timing of the
final layout at each corner: the worst setup and hold slack of every port
and the clock-to-output range of every output, first with the derates set to
1 and then with the block's own. Without derates, every figure must lie
within 50 ps of the flat one and within 20 ps of the median difference of
its corner, clock, direction and kind. The second bound catches a single
wrong arc that the lumped clock pin (below) would hide under the first.

The difference is model minus flat, so a positive slack difference means
that the model is optimistic. On the layout of run R22 (the views of
a5ea68d) every figure lies within 2 ps of its median at both corners. The
core_clk figures lie within 33 ps of the flat ones at the slow corner and
24 ps at the fast one (42 and 32 ps in run R21, 41 and 32 ps in run R20, 33 and 26 ps in run R15, 30 and 22 ps in release
1.4, 31 and 23 ps in run R5). Release 1.3's views stood at 46 to 53 ps at slow, over the 50 ps
bound, and release 1.2's at 48 to 49 ps. Why the offset fell in run R5 has not been traced.

======= ========= ====================== ===================== ==================
Corner  Derates   Figure                 Largest difference    Port
                                         (run R22)
======= ========= ====================== ===================== ==================
slow    none      setup slack            +0.033 ns             ``rx_i[6]``
slow    none      hold slack             +0.033 ns             ``rxc_q[12]``
slow    none      clock to output        +0.033 ns             ``rxc_q[3]``
fast    none      setup slack            +0.024 ns             ``tx_i[6]``
fast    none      hold slack             -0.024 ns             ``rx_branch[1]``
fast    none      clock to output        +0.024 ns             ``rxc_i[10]``
slow    5%        setup slack            +0.344 ns             ``s_axi_awaddr[10]``
slow    5%        hold slack             +0.192 ns             ``s_axi_awaddr[1]``
slow    5%        clock to output        +0.034 ns             ``scan_out[6]``
fast    5%        setup slack            +0.134 ns             ``s_axi_awaddr[15]``
fast    5%        hold slack             +0.077 ns             ``s_axi_awaddr[0]``
fast    5%        clock to output        +0.025 ns             ``rxc_i[0]``
======= ========= ====================== ===================== ==================

Without derates, nearly all of the difference comes from the clock pins.
The board's driver sees the model's clock pin as one lumped capacitance
(162 fF on ``core_clk`` at the slow corner, release 1.3), where the flat
run sees the wire's resistance as well. The ``core_clk`` pin feeds the SRAM
branch's first buffer beside it and the tree's root 760 um away, so most of
that load sits behind the wire. The clock therefore reaches the model about
32 ps later at the slow corner and 23 ps later at the fast one (the medians
of the core_clk figures, run R22; 41 and 31 ps in runs R21 and R20, 32 and 25 ps in run R15, 29 and 21 ps in release 1.4, 30 and 22 ps
in run R5, 52 and 33 ps in release 1.3), which delays the outputs and
relaxes setup at the inputs by that much. The chip must take 33 ps of that
margin from its input budgets at the slow corner (run R22). The host_clk figures lie
within 2 ps of the flat ones, since ``host_clk`` feeds one buffer at its
pin. The one exception is the setup slack of ``scan_in[7]`` at the slow
corner: at 13 ns it is read to 10 ps only, and the two readings differ by
that one step. A buffer at the ``core_clk`` pin, placed by the ECO, left one SRAM input
15 ps short of hold and was set aside before its models were built
(``runs/release13.rst``).

Status and known weaknesses
---------------------------

The final layout with these views is signed off (run R22,
``runs/release16.rst``). Setup in functional mode is met at the slow
corner by 0.051 ns and at the typical and fast corners by 1.68 and
2.01 ns. Hold is met at every corner and mode (worst +0.051 ns at fast),
no pin is over its slew, capacitance or fanout limit, every port register
lies within 0.435 ns of its clock's mean arrival (limit 0.5 ns), and the
worst clock slew is 49.1 ps (limit 150 ps) (run R22). ``make signoff``'s
own checks passed on its build, ``check-views`` with the views of
a5ea68d. The weaknesses below are found by reasoning, by the
mutants or by probe runs, and are not fixed.

- A receive stream outside the receive rule (``spec.rst``, Receive rule)
  can find both entries of a branch taken. The sample or estimate is then
  discarded and counted in ``RX_OVERFLOW``, so such a stream loses samples.
- Mean ``core_clk`` insertion (midway, slow) is 2.14 ns in run R22, with
  registers from 1.92 to 2.69 ns (``make clock-figures``), and 2.17 ns in
  run R21. It was 2.45 ns in run R15, 0.38 ns
  later than release 1.4's 2.07 ns. Its register tree starts behind six
  delay buffers in run R22 (nine in run R15, 0.9 ns at slow), and why the tree builder added them has
  not been traced (``runs/release15.rst``). Release 1.4's was 0.04 ns later than release
  1.1's 2.04 ns and 0.16 ns earlier than release 1.2's 2.23 ns
  (``runs/release14.rst``, Against release 1.2).
- The pass queue's bound of 57 and the absence of drops are proved by
  4-induction on the correlator's RTL at LANES 3 and 4 under the count's
  facts (``spec.rst``, Pass queue depth), not on the whole design, whose
  lanes and write buffer are only assumed to keep those budgets.
  ``PASS_PEAK`` gives the deepest fill since core reset, and
  ``PASS_DROPPED`` counts a pass lost beyond the rules.
- The lane count is 3 or 4. The requirements' range of 3 to 5 is not met,
  since the coefficient banks feed four lanes at most (``spec.rst``,
  Parameters).
- A core-domain access that arrives in the few cycles before the host side
  sees a core reset can end with OKAY or SLVERR.
- The gate-level runs use one fixed delay per cell output from the slow
  corner, with no wire delay and no timing check.
- The scan shift check traces the chain order from the netlist, and the
  flow records only the lengths, so a consistent reordering inside a chain
  passes.
- The IR feed points assume the chip's TopMetal2 straps and their order
  (``VDD`` lowest). The EM check leaves the cell-pin joins to the rails
  unjudged and reads only scalar current-density limits.
