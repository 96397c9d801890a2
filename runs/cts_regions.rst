Clock structure from the data flow
==================================

The first routed layout (``route_first.rst``) had its core registers 4.1 ns
after the core_clk pin at the slow corner. Synthesis had put 36 clock gates
behind the RTL's gates, each gated subtree was built where its registers
happened to lie, and the tree builder balanced the deep nested subtrees
against the rest with 233 delay buffers. Every path whose ends did not
share the tree paid the 5% derates on that depth.

Four changes followed, on the RTL of 888b51f:

- ``flow/flatten_gates.py`` moves each nested gate onto core_clk with the
  AND of both enables (36 gates, 36 ``sg13g2_and2_1``).
- ``flow/cts_pre.tcl`` clones every gate whose registers spread over more
  than 64 registers or 300 um, one clone for each region, and places each
  gate at the centroid of its registers (225 gates to 599).
- ``CTS_BUF_DISTANCE`` goes from 100 to 400 um.
- ``flow/cts.tcl`` trims skew after the tree: each leaf net whose registers
  arrive more than 0.08 ns before the mean gets tree buffers in front of
  them.

Trials of the tree alone on one placement (``clock_tree_synthesis`` with the
flow's arguments, placement parasitics, slow corner, core_clk registers):

================================ ======== ======== ======== ============== ============
Trial                            min ns   mean ns  max ns   clock buffers  delay buffers
================================ ======== ======== ======== ============== ============
repeaters every 100 um           2.533    2.724    2.973    2,803          90
repeaters every 200 um           2.308    2.547    2.727    2,731          49
repeaters every 400 um           1.860    2.105    2.272    2,647          64
repeaters every 600 um           1.841    2.155    2.345    2,639          66
400 um, ``-balance_levels``      1.860    2.105    2.272    2,647          64
400 um, no obstruction avoidance 1.860    2.105    2.383    2,647          61
400 um with the skew trim        2.025    (2.13)   2.314    2,917          64
================================ ======== ======== ======== ============== ============

The worst register clock slew was 0.16 ns at the slow corner in each
trial. The skew trim's first version (up to the 90th percentile, two
passes) added 2,864 buffers and overshot to 2.657 ns, and the mean is its
target now.

Before and after, slow corner, extracted parasitics (``scripts/clock_groups.tcl``
on sign-off's SPEF):

============================================ ==================== ====================
Figure                                       first layout         layout A
============================================ ==================== ====================
core_clk insertion, min / mean / max         3.425 / 4.081 /      1.689 / 1.940 /
                                             4.631 ns             2.210 ns
host_clk insertion, mean                     4.134 ns             1.966 ns
ungated core_clk registers, skew             0.346 ns             0.318 ns
worst skew inside a gated group              0.315 ns             0.045 ns
clock gates                                  225                  599
tree buffers / delay buffers                 2,680 / 233          2,647 / 65
host_clk balancing chain                     31 ``sg13g2_buf_16`` 11 ``sg13g2_buf_16``
hold buffers                                 1,582                516
setup, func, slow (sign-off)                 -1.838 ns, 419       -1.505 ns, 201
                                             endpoints            endpoints
hold, worst (sign-off)                       -0.108 ns            -0.114 ns (SRAM data
                                                                  inputs)
clock power (sign-off ``power``, typical)    32.7 mW of 54.7 mW   see the final run
============================================ ==================== ====================

Layout A is ``make route`` at f71e4dd without the skew trim. Its remaining
setup misses are logic depth: the work queue's release path from
``form_request`` through the scheduler (``u_tx_in.queue_front``,
``u_sched.set_items``, -0.58 ns), the lane multipliers (-0.51 ns) and the
receive pairing (``u_rx.hold_data``, -0.38 ns), plus one long net driven by
an ``sg13g2_o21ai_1`` (``u_host.core_rdata``, -1.505 ns) that design-rule
repair had not seen at global route. Of 191 flop endpoints that missed, 187
started paths with more slack than they missed, which the ECO stage's
useful skew uses.

The host_clk tree reaches its registers at 1.2 ns on its own, and a chain
of 11 tree buffers at its pin brings them to the core registers' mean. The
two clocks share no buffer, so each path between them carries its whole
latency on both sides: about 1.9 ns each, for about 0.2 ns of the 5%
derates on core-to-host and host-to-core paths.
