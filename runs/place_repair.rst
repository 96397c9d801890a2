Placement with functional setup repair
======================================

After the RTL fixes of commits b589c24 to 888b51f (basis squares, work-queue front
register, receive-side selects, and the correlator's accumulate split over two
stages with its write data registered before the macro pins), detailed placement
still read -0.640 ns at the slow corner before any repair (``rtl-open-channels`` in
``runs.csv``). ORFS repairs timing only after the clock tree, and the flow SDC
leaves ``scan_en`` and ``test_mode`` free, so a repair at placement would have
chased the scan-enable fan-out first.

The hook ``flow/detail_place.tcl`` now holds both inputs at 0, runs
``repair_design`` and ``repair_timing -setup`` with the slow and fast corners
loaded, releases them and legalizes again. The run below is HEAD 888b51f with that
hook, ``make -f flow/flow.mk place`` at 4 cores in a work folder of its own under ``build/``, timed
afterwards with both corners, placement parasitics and ideal clocks, functional
mode.

.. code-block:: text

   before:  0* | ... | -0.640 | -50.0 | -80.4 | 459 | u_tx_in.queue_front[3]$_DFF_P_/D
   after:   final | 2 | 68 | 90 | 0 | 52 | +0.1% | -0.085 | -37.5 | -0.3 | 7 | u_sched.hist_wait[0]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, slow
     - -0.640 ns
     - -0.23 ns (``u_basis.product_i[13]``)
   * - setup TNS, slow
     - -80.4 ns
     - -1.31 ns
   * - setup WNS, fast
     - +2.061 ns
     - +2.06 ns
   * - stall group, slow
     -
     - +1.63 ns
   * - hold WNS, slow and fast
     - -0.677 and -0.275 ns
     - -0.68 and -0.27 ns (``acc_bank_q`` A_DIN)

A clean checkout of commit c396a43 run through ``.ci/run`` (8 cores) gave the
same database and the same figures to the picosecond, and the placement picture
``pimc_placement.png`` comes from it. The worst setup slack is inside 5% of the
period (-0.41 ns). The repair reported
-0.085 ns inside the flow and our own timing session -0.23 ns, since it estimates
the wires of the unrepaired scan paths differently. The hold misses are the SRAM
input pins before the clock tree; the plan clocks the macros 0.8 ns early and
repairs hold with both corners loaded, which has not run yet.
