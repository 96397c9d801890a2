Checks of our own
=================

``signoff`` judges the bench, the netlists, timing, layout, power and IR drop.
The scripts below cover what it leaves to the project. ``make signoff`` runs
each of them after the sign-off run, and a missing input, a tool error or a
time-out fails the check like a wrong result. Every one of them was run once on
a bad input and failed, as listed in the last column.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Target
     - Script
     - What it holds
     - Seen to fail on
   * - ``check-place``, ``check-floorplan``
     - ``flow/check_place.tcl``, ``scripts/check_floorplan.tcl``
     - Constraints that match nothing, unconstrained endpoints, macros,
       supplies, utilization, aspect ratio, pin sides, macro orientation,
       scan chains and routing layers, on the placed database. They run in
       CI as well. A failure that ``flow/pending`` lists, with its figure
       and reason, is printed as a listed miss and does not stop the check,
       and a listed item that passes stops it.
     - the listed cases in ``runs/checks_seen_failing.txt``
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - Traces every chain of the final netlist from ``scan_in`` to
       ``scan_out`` through scan data pins, buffers and hold delay cells, and
       checks one clock per chain, the lengths that the flow recorded, no
       flop left off a chain and no chain ending on a synchronizer's first
       stage. It then shifts a random pattern through all eight chains in
       Icarus with the kit's cell and SRAM models, compares every flop with
       its traced position and every ``scan_out`` stream with the pattern
       delayed by exactly the chain's length.
     - two swapped scan connections (``--mutate swap``), a cut one
       (``--mutate cut``), and the small netlists in ``tests/cases/scan_shift``
   * - ``gate-sim``
     - ``scripts/gate_sim.py``, ``tb/gate/``
     - The four-state run starts every flop at X, releases both resets
       through their synchronizers and runs host-register traffic, a core
       register write and one round of samples. A valid or ready that is
       unknown at any edge from the third after release fails, and so does a
       data or response output that is unknown while its valid is high. The
       DR-6 run steps the fall of ``host_rst_n`` across the core edge that
       takes a held PARTNER or SHIFT write, in 50 ps steps over +-0.5 ns and
       0.5 ns steps over +-8 ns, and reads the register back after each
       reset, expecting exactly the old or the new value.
     - an output forced to X (``--force-x``), and a held data flop rewired to
       clear straight from the reset port (``--async-bit``)
   * - ``stall-group``
     - ``scripts/stall_group.sh``, ``scripts/stall_group.tcl``
     - The ``stall`` path group holds exactly the stall register and its
       five copies, by name. Worst setup and hold slack of the group in
       functional mode, each corner in a session of its own, with sign-off's
       extracted parasitics, must be positive at both corners. Each
       register's endpoints and worst setup slack are listed.
     - an uncertainty larger than the slack, a database without the stall
       registers, the first routed layout (one merged stall register), a
       missing database and a time-out
   * - ``em-check``
     - ``scripts/check_em.py``
     - Every grid segment and via current of sign-off's IR run against the
       technology LEF's DC current density (mA per um of width, mA per cut).
     - the one-strap case in ``tests/cases/em``, and missing, empty or
       unreadable files
   * - ``check-views``
     - ``scripts/check_views.py``
     - Times the block as one cell in a wrapper with the committed Liberty
       models and compares every port's setup and hold slack and every
       output's clock-to-output range with flat timing of the final layout
       at the slow and fast corners. Every figure must lie within 50 ps of
       the flat one, and within 20 ps of the median difference of its
       corner, clock and kind. The run with the block's 5% derates is
       reported, not bounded. A ``check-views:tolerance`` row in
       ``flow/pending`` turns figures over 50 ps into a listed miss up to
       the bound that the row gives first. A figure beyond that bound fails,
       and so does a listed row with nothing over 50 ps.
     - a model whose ``tx_valid`` setup arc is 0.1 ns or 30 ps larger
       (``tests/cases/views/changed_arc.py``), and the listed row's bound
       lowered to 52 ps on run R1's layout
   * - ``formal``
     - ``tb/formal/``
     - The bounded check of the surviving mutant 3 on ``pimc_tx_in``, the
       proofs of mutant 96 and the receive rule (``doc/verification.rst``),
       each with a task that drops one rule and must fail.
     - the task without its rule, in each of them
   * - ``eco``, ``eco-clock``, ``eco-skew``
     - ``scripts/eco_compare.py``, ``scripts/eco_compare_skew.py``
     - Each ECO round stands only if no class of sign-off's figures gets
       worse than on the layout it started from (``runs/eco.rst``). The
       gated-branch round and the capture delay rounds leave the clock skew
       figure unjudged, and cannot judge a report that lacks it.
     - ``make eco-compare-cases`` (a worse and a truncated report), and a
       copy of run R20's first-round report without its clock skew figure
       (exit 2)
   * - ``rtl-equiv``
     - ``scripts/rtl_equiv.sh``
     - The RTL proved equal to another commit's, every same-named register,
       port and SRAM-pin net, at LANES 3 and 4 (``doc/verification.rst``).
     - the RTL of 431a7c2 (161 unproved)
   * - receive cone estimate
     - ``scripts/rx_cone.sh``
     - Unplaced slack of ``pimc_rx``'s cones, for comparing RTL versions.
       Not a check; it fails when a start family is missing.
     - the RTL of 431a7c2, which has no ``ready_closed_valid``
   * - feed points
     - ``scripts/power_sources.py``
     - Writes ``signoff/pimc.power.toml``, the IR run's sources at every
       crossing of a TopMetal1 strap with the chip's assumed TopMetal2 straps
       (doc/integration.rst).
     - not a check

The gate-level runs annotate no SDF. Icarus could not read the SDF that
OpenSTA writes for this netlist (escaped names, interconnect entries and
conditions) and had not finished annotating it after 15 minutes, so each cell
output takes one fixed delay, the largest of its slow-corner SDF paths. Wire
delays and timing checks are left out, so the DR-6 run shows the reset
scheme's logic, not a setup or hold failure.
