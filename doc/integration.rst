Integration notes
=================

Vieques-PIMC is delivered as one hard macro with its own grid, clock trees
and scan chains. This page lists what the chip around it has to provide and
what it can rely on. Port timing and registers are in ``interface.rst``.

Clocks
------

``core_clk`` (122.88 MHz) and ``host_clk`` (61.44 MHz) must come from one
source, with every rising edge of ``host_clk`` aligned with a rising edge
of ``core_clk``. The block times the paths between the two clocks and has no
synchronizers on them, so a skew between the two clock pins is taken out of
those paths. The constraints model the chip's divider as an ideal related
clock. A chip that cannot keep the edges aligned within the block's clock
uncertainty must not use this macro with unrelated clocks.

In scan shift both clocks run at 25 MHz.

Resets
------

``core_rst_n`` and ``host_rst_n`` can be asserted at any time, without a
clock, and may be released asynchronously. The block synchronizes the
release itself. Either reset can be used alone (``spec.rst``, Clocks,
resets and modes).

Ports and budgets
-----------------

=============== ======== ============ ===============================================
Interface       Clock    Budget       Note
=============== ======== ============ ===============================================
receive         core_clk 5.3 ns in    the decimator's last rounding stage is
                                      unregistered and crosses the die, so the block
                                      captures at its west edge
corrected       core_clk 5.3 ns out   launched from registers at the west edge
transmit        core_clk 3.6 ns in    north edge
AXI4-Lite       host_clk 7.3 ns both  south edge, readies registered
static control           static       ``test_mode`` and ``scan_en`` are held at 0 in
                                      functional mode
=============== ======== ============ ===============================================

The budgets count from the mean clock arrival at the block's port
registers, so the chip balances its launch and capture flops against the
block's clock pins with the latency that the timing views report.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). TopMetal2
belongs to the chip, whose VDD and VSS straps are assumed to run east to
west across the block, 10 um wide, with a pitch of 100 um for each net, and
to feed every crossing with a TopMetal1 strap through a via array. The
static IR-drop analysis of the block feeds it at exactly those crossings,
so the 2% per rail that the block reaches is the block's own share. The
chip's drop down to TopMetal2 adds to it.

Hand-off views
--------------

``make handoff`` writes GDS, LEF, Liberty for the slow, typical and fast
corners (each from a session with one corner loaded), the netlist, SPEF and
the SDC of both modes into ``build/handoff``.
