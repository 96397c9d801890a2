Flow timing against sign-off on release 1.0
===========================================

The flow's own view of setup was compared path by path with sign-off's on
the layout of release 1.0 before the ECO (8c9d71c built by ``make signoff``
at ff472d3, ``base`` results in the clean build). Sign-off's view is
``base/6_final.odb`` with ``signoff/base/parasitics/slow_1p08V_125C.spef``
(``paths_release.rst``). Every stage was timed at the slow corner with the
same func constraints, read as sign-off reads them:

* placement: ``3_place.odb``, ``estimate_parasitics -placement``, ideal clocks
* global route: ``5_1_grt.odb`` with the global routes stored in it,
  ``estimate_parasitics -global_routing``, propagated clocks
* final: ``6_final.odb`` with the flow's own extraction ``6_final.spef``

The estimates use the platform's ``setRC.tcl``, as ``load_design`` does.
Two sets of 50 endpoints were compared. Set A holds the 50 worst of the
ECO'd layout (all in the release cone). Set B holds the 50 worst of the base
layout (43 in the release cone, 7 in the host read path).

.. code-block:: text

   python3 scripts/path_table.py --db $R/flow/results/ihp-sg13g2/pimc/base/6_final.odb \
       --spef $R/signoff/base/parasitics/slow_1p08V_125C.spef --json build/paths/base_own.json \
       --write-endpoints build/paths/endpoints_base.txt
   python3 scripts/correlation.py --release $R --endpoints build/paths/endpoints.txt --signoff build/paths/base.json \
       --out build/paths/correlation
   python3 scripts/correlation.py --release $R --endpoints build/paths/endpoints_base.txt --signoff build/paths/base_own.json \
       --out build/paths/correlation_base
   python3 scripts/correlation.py --release $R --endpoints build/paths/endpoints_base.txt --signoff build/paths/base_own.json \
       --out build/paths/correlation_base_rc --rc flow/layer_rc.tcl

``R`` is the ``build`` folder of ``make signoff`` from a clean checkout of
ff472d3 (``R=build`` in that checkout). A correlation run times the three stages in
parallel on one thread each and takes about 3 minutes.

Per stage
---------

Differences are the flow's figure minus sign-off's, as means over the
endpoints. A positive slack difference means the flow was optimistic. Cell
and wire delay are those of the data path, and launch and capture are the
clock arrivals at the registers.

=================== ===== ============ =========== ===================== ====== ====== ====== ======= =========
Stage               Set   Flow slack   Sign-off    Slack difference      Cell   Wire   Launch Capture Over 0.15
=================== ===== ============ =========== ===================== ====== ====== ====== ======= =========
placement           A     +0.080       -0.536      +0.615 (+0.41, +1.31) -0.448 +0.017 -1.950 -1.742  50
global route        A     -0.729       -0.536      -0.193 (-0.29, -0.02) +0.255 -0.023 +0.222 +0.260  42
final               A     -0.321       -0.536      +0.214 (+0.20, +0.33) -0.201 -0.005 -0.055 -0.048  50
placement           B     +0.270       -0.580      +0.850 (+0.41, +2.78) -0.724 +0.031 -1.951 -1.752  50
global route        B     -0.452       -0.580      +0.128 (-0.29, +2.62) -0.067 -0.035 +0.226 +0.254  44
final               B     -0.311       -0.580      +0.269 (+0.20, +0.70) -0.254 -0.007 -0.055 -0.048  50
=================== ===== ============ =========== ===================== ====== ====== ====== ======= =========

By cone in set B, global route is 0.02 to 0.29 ns pessimistic on all 43
release endpoints and 1.73 to 2.62 ns optimistic on the 7 host read
endpoints. The final view is 0.20 to 0.28 ns optimistic on the release
paths and 0.53 to 0.70 ns on the host read paths.

Causes
------

Per-net R and C of the 368 nets on set B's sign-off paths, as medians of
flow over sign-off and as sums:

=================== ==== ======= ======= =========== =========== ===========
Parasitics          Nets R ratio C ratio Flow C, fF  Sign-off C  Flow R, ohm
=================== ==== ======= ======= =========== =========== ===========
placement           332  0.32    0.897   3,403       5,061       42,786
global route        368  0.65    1.419   4,029       5,229       43,691
final               368  1.00    0.893   4,669       5,229       61,494
=================== ==== ======= ======= =========== =========== ===========

Sign-off's R on these nets is 61,494 ohm. Per-layer figures were fitted by
least squares over 57,720 routed signal nets of ``6_final.def`` against
sign-off's slow extraction (net R against the length on each layer and the
vias of each cut, net C against the lengths). The fit is at the slow corner
and so holds sign-off's 1.12 capacitance factor.

====== =========== ============= ============= ============= =============
Layer  Wiring      R fit         R setRC.tcl   C fit, fF/um  C setRC.tcl
====== =========== ============= ============= ============= =============
Metal2 709 mm      0.441 ohm/um  2.535 ohm/um  0.161         0.169
Metal3 1,156 mm    0.442 ohm/um  1.543 ohm/um  0.170         0.183
Metal4 627 mm      0.435 ohm/um  0.631 ohm/um  0.166         0.166
Metal5 675 mm      0.439 ohm/um  0.684 ohm/um  0.204         0.086
Via1   197,328     20.09 ohm     2 ohm
Via2   187,400     20.05 ohm     2 ohm
Via3   30,446      20.05 ohm     2 ohm
Via4   14,301      20.11 ohm     2 ohm
====== =========== ============= ============= ============= =============

The causes found, in order of effect:

* Metal5 capacitance. The platform's 0.086 fF/um is 2.4 times under the
  extraction. The host read nets are long Metal4 and Metal5 wires driven by
  single-strength cells. Net ``_013145_`` (1.1 mm, 636 um on Metal5) is
  277.5 fF extracted against 136.8 fF estimated at global route, and its
  driver ``_206619_`` (``sg13g2_o21ai_1``) takes 3.21 ns instead of 1.70 ns.
  That one stage is 1.5 ns of the 2.6 ns by which the global-route view
  misjudges the worst host read path.
* Capacitance corner at the final stage. ``6_final.spef`` equals sign-off's
  typical extraction, and sign-off's slow extraction is the same file with
  the capacitance scaled by 1.12 (``*C_UNIT 1.12 PF``). This gives the flow's
  final view 0.20 to 0.33 ns of optimism on the release paths, and up to
  0.70 ns where weak cells drive long nets.
* Global-route length. On the path nets the global routes are 30,989 um
  against 25,434 um routed (1.22 times, median net 1.6 times, since a short
  net is rounded to whole cells of the routing grid). With Metal2 to Metal4
  near the extraction, this makes the global-route estimate 1.4 times the
  extraction on the median net, and the cell delay on the release paths
  0.26 ns slower. The clock nets run late in the same way (launch +0.22 ns,
  capture +0.26 ns), which leaves +0.03 ns of skew. There are no detours.
  The largest excess of a detailed route over its global route on these
  nets is 10 um.
* Ideal clocks at placement. Sign-off launches these paths at 1.95 ns and
  captures at 1.75 ns, so ideal clocks gain 0.20 ns. The placement estimate
  also has 10% less capacitance and no vias (R 0.32 times), and its paths have
  three buffers fewer than the final ones.
* Vias and wire resistance. Vias carry 50,324 of the 61,494 ohm on the path
  nets, and the platform figures give them 2 ohm where the extraction has
  20 ohm, while setting Metal2 and Metal3 4 to 6 times too resistive. The
  wire delay of the paths is 0.1 ns, so these errors move it by 0.035 ns at
  most.

Two candidate causes are ruled out. No path of either set passes an SRAM
pin, so pin access at the macros plays no part here. The net derate (5%,
early and late) comes from the same SDC in both views.

Correction
----------

``flow/layer_rc.py`` fits the figures above and writes ``flow/layer_rc.tcl``,
which ORFS reads in place of the platform's ``setRC.tcl`` when
``LAYER_PARASITICS_FILE`` names it.

.. code-block:: text

   python3 flow/layer_rc.py --def $R/flow/results/ihp-sg13g2/pimc/base/6_final.def \
       --spef $R/signoff/base/parasitics/slow_1p08V_125C.spef \
       --platform-rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl --out flow/layer_rc.tcl \
       --run "the base layout of release 1.0 (make signoff at ff472d3)"

Set B with these figures in the estimates (``--rc flow/layer_rc.tcl``):

=============== ===================== ==================== ==================== ======= =======
Stage           Slack difference      Release (43)         Host read (7)        R ratio C ratio
=============== ===================== ==================== ==================== ======= =======
placement       +0.751 (+0.30, +2.56) +0.30 to +1.22       +1.74 to +2.56       1.01    0.905
global route    -0.365 (-0.69, +0.91) -0.69 to -0.47       +0.33 to +0.91       1.48    1.385
=============== ===================== ==================== ==================== ======= =======

The fitted figures take the host read optimism at global route from 2.6 ns
down to 0.9 ns and bring the summed path-net capacitance to within 1% of the
extraction (5,271 against 5,229 fF). The global routes' extra length then
makes the release paths 0.47 to 0.69 ns pessimistic.

The corrections proposed are these:

* Global route reads ``flow/layer_rc.tcl`` through ``LAYER_PARASITICS_FILE``.
  A setup margin of 0.9 ns at global route then covers every endpoint of
  set B, against 2.6 ns with the platform figures. Because the release
  paths are already 0.47 to 0.69 ns pessimistic there, the margin will
  repair them further than sign-off needs.
* The flow's final report and any flow timing after detailed routing read
  the slow extraction with the 1.12 capacitance factor, as sign-off does,
  instead of the typical one. This removes 0.20 to 0.33 ns of optimism on the
  release paths.
* Timing at placement is at least 0.3 ns optimistic on every endpoint, and
  up to 2.6 ns on long nets even with the fitted figures. No setup figure from
  placement should be taken as a prediction of sign-off.

The fit comes from the same layout it was tested on, and a layout with a
different mix of layers can give other global-route ratios. The layer RC
file was not tried in a flow run, set A was not timed with it, and the
0.9 ns margin rests on the 50 endpoints of set B (the two sets share 42).

Release 1.1's base layout
-------------------------

The same comparison ran on run F's layout before the ECO (flow of a5283ea,
the base of release 1.1, ``release11.rst``), with the flow's own
``flow/layer_rc.tcl`` for the estimates, on the 50 worst endpoints of
sign-off's view (35 in the receive pairing, 1 in the lanes, 14 others):

.. code-block:: text

   python3 scripts/path_table.py --db $R/flow/results/ihp-sg13g2/pimc/base/6_final.odb \
       --spef $R/flow/signoff/base/parasitics/slow_1p08V_125C.spef --json build/paths/runF_base.json \
       --write-endpoints build/paths/endpoints_runF.txt
   python3 scripts/correlation.py --release $R --endpoints build/paths/endpoints_runF.txt \
       --signoff build/paths/runF_base.json --signoff-spef $R/flow/signoff/base/parasitics/slow_1p08V_125C.spef \
       --out build/paths/correlation_runF --rc flow/layer_rc.tcl

``R`` is run F's build folder.

====================== ==== ========== ============== ====== ====== ====== ====== ======= =========
Stage                  Ends Flow slack Sign-off slack Slack  Cell   Wire   Launch Capture Over 0.15
====================== ==== ========== ============== ====== ====== ====== ====== ======= =========
placement              49   0.698      0.433          +0.265 -0.034 +0.075 -2.221 -1.869  36
global route           50   0.243      0.434          -0.191 +0.172 -0.005 +0.134 +0.107  35
final, flow extraction 50   0.706      0.434          +0.272 -0.261 -0.007 -0.055 -0.055  50
====================== ==== ========== ============== ====== ====== ====== ====== ======= =========

Global route is 0.05 to 0.36 ns pessimistic on every endpoint, and the
final report 0.22 to 0.56 ns optimistic. The per-layer figures now agree
with the extraction (resistance within 1%, capacitance within 7% on every
layer, vias within 0.1%). What remains at global route is length: on the
491 path nets the detailed routes are 0.685 of the global routes' length
(median), 35.6 against 45.1 mm summed, so the path nets' resistance is
1.34 times and their capacitance 1.22 times the extraction's. Cells are
0.17 ns slower and clocks 0.11 to 0.13 ns later in that view. With the
0.15 ns setup margin at global route, the flow left +0.013 ns where sign-off
then found +0.233 ns, so that stage's margin is about 0.2 ns larger than it
needs on this layout. The global routes' length was not corrected in the
flow; the final report still reads the typical extraction.
