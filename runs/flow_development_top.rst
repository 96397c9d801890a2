Flow bring-up on the development top
====================================

Before the RTL was ready we brought the flow up on a throwaway top in ``build/flowdev`` (not kept in
the repository). It has the real ports, the six SRAM macros in wrappers named as in the RTL
(``u_hist.hist_bank0`` and so on, ``A_DLY`` and ``B_DLY`` tied high, BIST pins tied off), reset
synchronizers with a ``test_mode`` bypass, one ``pimc_clock_gate`` on the lanes, a register file on
``host_clk`` and four complex 16 by 16 multiply lanes between the banks. It was run with
``make -f flow/flow.mk ci-place`` and then ``cts``, with ``WORK_HOME=build/flowdev`` and
``DESIGN_JSON=build/flowdev/design.json``, at 4 cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis, with ABC buffers
     - 74,742
   * - cells at the floorplan, buffers removed, scan flops in
     - 36,909 (2,009 scan flops, 24 clock gates)
   * - cell area at the floorplan
     - 487,137 um2, with 674,022 um2 of SRAM
   * - core and die
     - 1752.00 x 1251.18 um core, 1774.08 x 1273.86 um die
   * - utilization at the floorplan
     - 53.4% (``check_floorplan.tcl``)
   * - channels
     - 92.9, 92.9 and 90.2 um, gaps between pairs 32.4 and 25.9 um
   * - scan chains
     - seven core chains of 193 to 194 flops, one host chain of 654
   * - global-route trial on ``3_place.odb``
     - no overflow, Metal2 41%, Metal3 42%, Metal4 12%, Metal5 10%

.. list-table:: Timing, placement estimate (ideal clocks) and after the tree and repair
   :header-rows: 1

   * - stage
     - setup WNS slow
     - setup TNS slow
     - setup WNS fast
     - hold WNS slow
     - hold WNS fast
   * - ``3_place``
     - -3.867 ns
     - -1,633.9 ns
     - +0.788 ns
     - -0.507 ns
     - -0.212 ns
   * - ``4_cts`` (both corners)
     - -0.23 ns
     - -1.12 ns
     -
     - +0.05 ns
     -

At placement the worst paths ran from ``scan_en`` and ``test_mode`` through ``sg13g2_buf_1`` fanout
trees that ``repair_design`` builds and only timing repair sizes (slews of 1.2 to 1.5 ns). After
the tree, repair left 41 endpoints on the development top's single-cycle 16 by 16 products, which
the real lanes do not have, so we did not chase them.

Faults found on the way
-----------------------

The stall path group came out empty in ``2_1_floorplan.sdc``. ``scan_replace`` makes new instances,
so a ``group_path -from`` that names registers pointed at deleted objects and was written back
empty, and the macro stage stopped with ``STA-0560 group_path -from missing value``. Scan
replacement moved to the netlist import (``flow/import.tcl``), ahead of reading the SDC.

The first macro placement put ``hist_bank0`` 1.6 um above the core (``MPL-0034``), because row
snapping rounded to the nearest row. Upper edges now round down and the accumulators are placed up
from the south edge, with the coefficient pair centred in what is left.

Stitching in ``POST_GLOBAL_PLACE_TCL`` stopped with ``EST-0104 inconsistent parasitics state``.
The timing-driven placer keeps its resizer changes, and net edits after that upset the parasitics
estimator. A fresh load in ``PRE_RESIZE_TCL`` edits the nets cleanly.

The first CI check found 10,484 supply pins off their nets (``place19332/VDD is not on a POWER
net``). Cells added by placement and repair had no global connection. ``global_connect`` now runs
after detailed placement, and ``check_power_grid`` is run on the legalized database.

Not checked
-----------

Routing, antennas and sign-off were not run on this top. The SRAMs are still on their own macro
tree, clocked with the registers, which the plan wants changed.
