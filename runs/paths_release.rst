Worst setup paths of release 1.0
================================

The figures below come from release 1.0, the layout of 8c9d71c built by
``make signoff`` at ff472d3 in a clean clone. The ECO'd layout
(``eco/6_final.odb``) was timed with sign-off's extracted parasitics
(``signoff/pimc/parasitics/slow_1p08V_125C.spef``), the slow Liberty views and
the func constraints read as sign-off's ``timing/func/slow_1p08V_125C/sta.tcl``
reads them (extraction read before and after the SDC, clocks propagated,
on-chip variation). The run gives the worst setup slack as sign-off does,
-1.368 ns. Each endpoint is listed with its one worst path.

.. code-block:: text

   R=build    # of make signoff from a clean checkout of ff472d3
   python3 scripts/path_table.py --db $R/flow/results/ihp-sg13g2/pimc/eco/6_final.odb \
       --spef $R/signoff/pimc/parasitics/slow_1p08V_125C.spef --json build/paths/eco.json \
       --csv build/paths/paths_eco.csv --write-endpoints build/paths/endpoints.txt --families
   python3 scripts/path_table.py --db $R/flow/results/ihp-sg13g2/pimc/base/6_final.odb \
       --spef $R/signoff/base/parasitics/slow_1p08V_125C.spef --json build/paths/base.json \
       --csv build/paths/paths_base.csv --endpoints build/paths/endpoints.txt --families

Each run takes about a minute on one thread. The CSV holds one row an
endpoint. Levels count the cells other than buffers and inverters, and the
buffer column counts both. Cell delay runs from the launch register's clock
pin to the endpoint, and wire delay is the sum of the pin-to-pin net delays.
Launch and capture are the clock arrivals at the two registers, and distance
is the Manhattan distance between the launch pin and the endpoint. The table
gives means over the endpoints of each family.

The 50 worst endpoints
----------------------

All 50 belong to the work queue's release path. Every one starts at
``close_request`` or ``form_request`` and ends in the scheduler.

============================ ==== ================ ====== ======= ======== ======== ========== =========== ============
Endpoints                    Ends Slack, ns        Levels Buffers Cell, ns Wire, ns Launch, ns Capture, ns Distance, um
============================ ==== ================ ====== ======= ======== ======== ========== =========== ============
``u_sched.set_items``        36   -1.368 to -1.105 29.9   15.8    8.43     0.12     1.95       1.76        524
``u_sched.hist_wait``        4    -1.350 to -1.320 34.0   14.0    8.57     0.08     1.95       1.75        637
clock-gate enables           3    -1.347 to -1.204 24.7   13.3    8.19     0.09     1.93       1.29        526
``corr_read``                2    -1.329 to -1.319 32.0   19.5    8.71     0.09     1.95       1.78        641
``u_tx_in.queue_front``      3    -1.310 to -1.187 28.0   18.0    8.55     0.14     1.95       1.82        170
``corr_hist_grant``          1    -1.231           31.0   20.0    8.73     0.09     1.95       1.88        579
``hist_host_grant``          1    -1.227           33.0   15.0    8.64     0.08     1.95       1.78        642
============================ ==== ================ ====== ======= ======== ======== ========== =========== ============

The cell delay alone (8.2 to 8.7 ns) exceeds the 8.138 ns period, while the
wires add about 0.1 ns over a few hundred micrometres. The clock-gate enables
are captured 0.5 ns earlier than the registers, since the gates sit higher
in the tree. The release cone is logic depth.

The same endpoints on the layout before the ECO
-----------------------------------------------

``base/6_final.odb`` with ``signoff/base/parasitics/slow_1p08V_125C.spef``,
same constraints (worst setup of that layout -1.018 ns):

======================= ==== ================ ====== ======= ======== ======== ========== =========== ============
Endpoints               Ends Slack, ns        Levels Buffers Cell, ns Wire, ns Launch, ns Capture, ns Distance, um
======================= ==== ================ ====== ======= ======== ======== ========== =========== ============
``u_sched.set_items``   36   -0.703 to -0.410 39.2   15.1    7.78     0.11     1.95       1.77        544
clock-gate enables      3    -0.692 to 0.310  31.7   12.7    7.26     0.08     1.92       1.30        551
``u_sched.hist_wait``   4    -0.643 to -0.642 44.0   13.0    7.90     0.07     1.95       1.75        685
``corr_read``           2    -0.641 to -0.630 42.0   18.5    8.04     0.07     1.95       1.78        690
``u_tx_in.queue_front`` 3    -0.637 to -0.521 38.0   17.0    7.90     0.12     1.95       1.82        168
``hist_host_grant``     1    -0.547           43.0   14.0    7.98     0.07     1.95       1.78        690
``corr_hist_grant``     1    -0.544           41.0   19.0    8.06     0.08     1.95       1.88        627
======================= ==== ================ ====== ======= ======== ======== ========== =========== ============

After the ECO these paths have about 10 fewer levels than before it, but
0.65 ns more cell delay. Its resizer timed the nets it made with
wire-load models and drove long nets with ``sg13g2_buf_1`` (``fanout34776``
on the worst path), so that the extracted wires slowed the new cells. The
0.6 ns that the ECO lost on this cone is estimate versus extraction in the
ECO's own view. The 0.5 to 0.7 ns that were already missing before it are
logic depth.

Cones beyond the 50
-------------------

The 200 worst endpoints of the ECO'd layout (``--count 200``, which holds
all 199 that fail) show the other cones. Each row gives the cone's slack
range and means.

=============== ==== ================ ====== ======= ======== ======== ============ =====================================
Cone            Ends Slack, ns        Levels Buffers Cell, ns Wire, ns Distance, um Class
=============== ==== ================ ====== ======= ======== ======== ============ =====================================
release         175  -1.368 to 0.011  25.5   14.1    8.02     0.10     492          logic depth
host read       1    -0.439           6.0    6.0     7.55     0.37     474          distance, estimate versus extraction
lanes           10   -0.393 to -0.008 29.3   5.5     7.27     0.07     536          logic depth
lane inputs     3    -0.121 to -0.039 9.0    8.3     7.33     0.14     1,194        distance
basis           3    -0.053 to -0.005 31.3   4.3     7.37     0.05     522          logic depth
host to core    5    -0.173 to -0.019 6.2    4.0     7.25     0.08     660          distance, clock arrival
receive pairing 3    -0.056 to -0.003 20.0   16.0    7.23     0.07     486          logic depth
=============== ==== ================ ====== ======= ======== ======== ============ =====================================

The host read path into ``u_host.core_rdata`` (from ``hist_host_bank``) has
only six levels. Its time goes into a few weak cells driving long wires, for
example ``_206619_`` (``sg13g2_o21ai_1``) with 3.1 ns into net ``_013145_``
of 1.1 mm on Metal4 and Metal5 and 278 fF extracted. Before the ECO this
cone held 7 of the 50 worst endpoints, down to -1.018 ns, and the flow's
global-route estimate put the same paths 1.7 to 2.6 ns better
(``correlation.rst``). The host-to-core paths (``u_host.local_register`` to
``u_host.core_rdata``) start on host_clk registers that are clocked at
2.01 ns against 1.75 ns for the core registers that capture them, and
their inverter and ``fanout34773`` stage drive long nets at 1.25 and 1.38 ns.
The lanes, the basis terms (``u_basis.power2``, ``u_basis.product_i``)
and the receive pairing (``u_rx.hold_data``, ``rxc_i``) are 20 to 33
levels with under 0.15 ns of wire. The receive pairing's worst path also
holds a chain of 24 ``sg13g2_buf_1`` rebuffers (3 ns).
