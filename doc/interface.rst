Vieques-PIMC interface
======================

This is what the block shows at its ports and registers. The arithmetic and
the internal rules behind it are in ``spec.rst``.

Ports
-----

All sample ports are on ``core_clk`` and sampled or driven on its rising
edge. The AXI4-Lite port is on ``host_clk``.

================== ===== ===== ========= =====================================================
Port               Dir   Width Clock     Meaning
================== ===== ===== ========= =====================================================
``core_clk``       in    1               core clock, 122.88 MHz
``host_clk``       in    1               host clock, 61.44 MHz, from the same source, rising
                                         edges aligned with every second ``core_clk`` edge
``core_rst_n``     in    1     async     core-domain reset, active low
``host_rst_n``     in    1     async     host-domain reset, active low
``test_mode``      in    1     static    1 in scan shift, bypasses the reset synchronizers
``scan_en``        in    1     static    1 in scan shift, opens every clock gate
``scan_in``        in    8     shift     scan chain inputs
``scan_out``       out   8     shift     scan chain outputs, 0 in the RTL
``tx_valid``       in    1     core      transmit sample present
``tx_branch``      in    3     core      branch of the transmit sample
``tx_i``           in    16    core      transmit sample I, two's complement
``tx_q``           in    16    core      transmit sample Q
``rx_valid``       in    1     core      receive sample present
``rx_branch``      in    3     core      branch of the receive sample
``rx_i``           in    16    core      receive sample I
``rx_q``           in    16    core      receive sample Q
``rxc_valid``      out   1     core      corrected sample present, one cycle per sample
``rxc_branch``     out   3     core      branch of the corrected sample
``rxc_i``          out   16    core      corrected sample I
``rxc_q``          out   16    core      corrected sample Q
``s_axi_awvalid``  in    1     host      write address valid
``s_axi_awready``  out   1     host      write address ready
``s_axi_awaddr``   in    16    host      byte address
``s_axi_wvalid``   in    1     host      write data valid
``s_axi_wready``   out   1     host      write data ready
``s_axi_wdata``    in    32    host      write data
``s_axi_wstrb``    in    4     host      byte strobes, ignored (every write is a full word)
``s_axi_bvalid``   out   1     host      write response valid
``s_axi_bready``   in    1     host      write response ready
``s_axi_bresp``    out   2     host      OKAY (0) or SLVERR (2)
``s_axi_arvalid``  in    1     host      read address valid
``s_axi_arready``  out   1     host      read address ready
``s_axi_araddr``   in    16    host      byte address
``s_axi_rvalid``   out   1     host      read data valid
``s_axi_rready``   in    1     host      read data ready
``s_axi_rdata``    out   32    host      read data
``s_axi_rresp``    out   2     host      OKAY (0) or SLVERR (2)
================== ===== ===== ========= =====================================================

Each reset is asserted asynchronously and released through two flops of
its own clock. After ``core_rst_n`` rises, the third rising ``core_clk``
edge is the first at which the core takes a sample or a request, and after
``host_rst_n`` rises, the third rising ``host_clk`` edge is the first at
which the AXI port can raise a ready. Anything presented earlier is not
seen and not counted.

Each reset must stay low across at least one rising edge of its own clock,
so ``host_rst_n`` must be held for at least one ``host_clk`` cycle. The
registers that cross between the domains take a reset that is synchronous
in assertion too (design review R2-1). It is derived from the same
synchronizer, so a shorter pulse between two ``host_clk`` edges still
clears both parts.

A transmit sample is taken at every rising ``core_clk`` edge at which
``tx_valid`` is high, and likewise a receive sample with ``rx_valid``. The
corrected sample appears on ``rxc_*`` for exactly one cycle with
``rxc_valid`` high. Outputs change only after rising edges of their clock,
and every output is low while its domain is in reset.

Samples and timing
------------------

The edge at which a transmit sample enters the transmit port register is its
acceptance edge E. All fields that the item latches (partner, shifts,
coefficient set, correlation set) are the values that the core registers
hold after edge E. A sample's corrected output follows the rules of
``spec.rst`` (Receive side). The throughput is one corrected sample per
branch per round, 15.36 Msps in total, and the latency without contention
is at most 24 cycles.

A receive sample pairs with its branch's item when it is accepted 0 to 55
cycles after the item's ready edge (the acceptance edge of the later of the
item's two transmit samples, or the edge at which the item was closed
without a cross part). Receive samples that match no item leave unchanged.

The receive stream must keep the radio's round: one sample per branch per
round, for that round's item, inside its 0 to 55 cycle window. Two samples
of one branch may then come in consecutive cycles. Inside this rule and the
arrival rule every matching sample leaves corrected, in receive order per
branch, because each branch has two entries for waiting samples and
estimates and a final register for a finished sample (``spec.rst``, Receive
rule). A sample or estimate that finds both entries of its branch taken is
discarded and counted in ``RX_OVERFLOW``, which stays at zero while the
stream keeps the rules.

AXI4-Lite
---------

The slave handles one transfer at a time. All readies are registers, so no
path runs from an input to an output inside one host cycle.

- In an idle cycle with ``s_axi_awvalid`` and ``s_axi_wvalid`` both high,
  the slave raises ``s_axi_awready`` and ``s_axi_wready`` for the next
  cycle, and the write handshake completes at the following edge.
- Otherwise, in an idle cycle with ``s_axi_arvalid`` high, it raises
  ``s_axi_arready`` for the next cycle. A write that arrives with a read
  goes first.
- A write to a host-domain register raises ``s_axi_bvalid`` at the
  handshake edge, so it is high in the host cycle after the handshake, and a
  read raises ``s_axi_rvalid`` likewise. Accesses that the address decode
  refuses with SLVERR are answered the same way.
- A core-domain access is passed to the core as a held request and answered
  when the core acknowledges it. A core-domain register write takes effect
  at the core edge that follows the host edge of the handshake (half a host
  cycle later), and its response follows at least one host cycle later.
  SRAM accesses take longer (see Collisions). A history window read is
  answered one core cycle after its bank read, from a register beside the
  history banks.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until their ready.
- Unmapped addresses, register addresses whose bits [1:0] are not zero,
  writes to the history and correlation windows, and coefficient or
  correlation addresses with term 3 or lag 2L or above end with SLVERR.
  Reads of them return 0. The windows ignore address bits [1:0]. Writes to
  read-only registers are ignored and end with OKAY.

Register map
------------

Host domain (available while the core is in reset):

======== =============== ==== =========== ===================================================
Address  Name            Type Reset       Fields
======== =============== ==== =========== ===================================================
0x0000   ``ID``          RO   0x50494D43  block identifier
0x0004   ``PARAM``       RO   LANES       [3:0] LANES, [11:8] taps per term (2L)
0x0008   ``SCRATCH``     RW   0           free 32-bit register
0x000C   ``HOST_STATUS`` RO   0           [0] core_ready, 1 once the core has left reset
======== =============== ==== =========== ===================================================

Core domain:

======== ================ ==== ========== ===================================================
Address  Name             Type Reset      Fields
======== ================ ==== ========== ===================================================
0x0100   ``PARTNER``      RW   0x00FAC688 [3b+2:3b] partner of branch b (reset: each its own)
0x0104   ``SHIFT``        RW   0          [4:0] s3, [12:8] s5, [20:16] sc, [28:24] so
0x0108   ``COMMIT``       WO   0          [7:0] branch mask, 1 commits that branch
0x010C   ``SNAPSHOT``     WO   0          [0] 1 flips the correlation sets
0x0110   ``STATUS``       RO   0          [7:0] active coefficient set per branch,
                                          [15:8] committed per branch, [16] active
                                          correlation set, [17] snap_busy
0x0114   ``RX_OVERFLOW``  RO   0          receive samples and estimates discarded because
                                          both entries of their branch were taken
0x0118   ``PASS_PEAK``    RO   0          [6:0] deepest fill of the correlator's pass queue
                                          since core reset (0 to 64)
0x0120   ``STALL_COUNT``  RO   0          stalled core cycles
0x0124   ``TX_IGNORED``   RO   0          transmit samples ignored after core reset
0x0128   ``CROSS_MISSED`` RO   0          items closed without a cross part
0x012C   ``RX_UNMATCHED`` RO   0          receive samples that matched no item
0x0130   ``RX_OVERRUN``   RO   0          second receive samples in one item's window
0x0134   ``EST_EXPIRED``  RO   0          estimates discarded without a receive sample
0x0138   ``PASS_COUNT``   RO   0          correlator passes written
0x013C   ``PASS_DROPPED`` RO   0          passes lost to a full pass queue
======== ================ ==== ========== ===================================================

Every counter is 16 bits wide in [15:0], saturates at 0xFFFF and clears
only with core reset. Write-only registers read as 0. Bits outside the
listed fields are ignored when written and read as 0.

Windows:

================ =========== =============================================================
Address          Access      Decoding
================ =========== =============================================================
0x1000 - 0x17FF  read/write  coefficient: [10:8] branch, [7] set, [6:5] term, [4:2] lag;
                             data ``{Q[15:0], I[15:0]}``
0x2000 - 0x27FF  read        correlation of the frozen (inactive) set: [10:8] branch,
                             [7:6] term, [5:3] lag, [2] 0 for I and 1 for Q
0x4000 - 0x4FFF  read        history word: [11] bank, [10:3] word, [2] 0 for bits [31:0]
                             and 1 for bits [63:32]
================ =========== =============================================================

Terms are 0 (third order), 1 (fifth order) and 2 (cross). A correlation tap
that no pass has visited since its set was last made active, or since core
reset, reads as zero. Coefficients and history words that were never written
read as whatever the macro holds.

Collisions
----------

======================================= ===================================================
Requests that meet                      Outcome
======================================= ===================================================
host and pipeline on a history bank     The host read waits for a free cycle of that bank.
                                        After 16 cycles it gets the bank and the pipeline
                                        stalls for that cycle.
host and pipeline on a coefficient bank The same, for reads and writes.
host and correlator on an accumulator   The host reads port B in a cycle that the correlator
                                        leaves free, or stalls it after 16 cycles.
host read of the frozen set and a pass  Read the frozen set once ``snap_busy`` is low. Before
still writing it                        that a tap can show its value before or after the
                                        pass, or a mix when both hit one word in one cycle.
coefficient write into the active set   SLVERR, nothing written.
coefficient write into the inactive set Held (no response) until every item of that branch
while an item still reads it            that latched the set has passed its last lane cycle
                                        or close marker, then written.
commit and an item already accepted     The item keeps the set it latched.
two commits of one branch               Each toggles the active set, so two commits before
                                        the next sample leave the set unchanged.
snapshot and a pass in flight           The pass goes to the set its item latched. The
                                        flipped set is frozen once ``snap_busy`` falls.
snapshot while ``snap_busy`` is high    Held (no response) until ``snap_busy`` falls. The
                                        core has not taken it, so a host reset drops it and
                                        no flip follows. Only if ``snap_busy`` falls before
                                        the second ``host_clk`` edge after ``host_rst_n``
                                        falls can the core still take it. A write with bit 0
                                        clear is not held. It does nothing and is answered
                                        at once.
register write and a transmit sample    The sample takes the old value if its acceptance
in one cycle                            edge comes before the core edge of the write, the
                                        new one otherwise.
core reset and a core-domain access     Not accepted while the core is in reset (the readies
                                        stay low). One already accepted ends with SLVERR and
                                        may or may not have taken effect. The host side sees
                                        a core reset one to three core cycles after
                                        ``core_rst_n`` falls and until four core cycles after
                                        the core leaves it, so even a one-cycle reset ends an
                                        accepted access with SLVERR. An access that arrives
                                        in the few cycles before the host side sees the reset
                                        can end either way.
host reset and an access                Every ready and valid goes low, and a transfer in
                                        flight is lost. A core-domain write whose readies
                                        were already high when the host reset came can still
                                        take effect. The core finishes a request it has
                                        already taken, so a register holds exactly its old
                                        or its new value. The next core-domain access is
                                        accepted once that request is finished (a held
                                        coefficient write can take several rounds).
core reset during traffic               Items, history fill, pairing and counters clear.
                                        Samples are ignored until the first branch-0 sample
                                        after the release.
second receive sample in an item window Leaves uncorrected, ``RX_OVERRUN`` counts it.
transmit samples faster than the        A sample is ignored and counted in ``TX_IGNORED``
arrival rule                            when the work queue (16 entries) lacks room for
                                        its item, when it follows an accepted sample in the
                                        next cycle, when it would overwrite the self tap-0
                                        values that a queued self part still needs, when
                                        its branch still holds back a cross value, when
                                        its branch has one unloaded while the rescue
                                        register is taken, when its branch already has
                                        two unfinished items, or when it would close an
                                        item of a branch whose previous closed word is
                                        still on its way. Samples inside the rule are
                                        never ignored.
receive samples of several branches     The lowest branch leaves first. The others wait in
ready in one cycle                      their branch's final register and entries.
receive sample or estimate with both    Discarded, ``RX_OVERFLOW`` counts it. Only a stream
entries of its branch taken             outside the receive rule gets here.
history write buffer at 11 entries      One stall cycle, so the buffer drains.
correlator pass queue full (64 passes)  The pass is dropped, ``PASS_DROPPED`` counts it. Only a
                                        stream outside the rules gets here.
======================================= ===================================================

The order is free between a host read of a coefficient and a commit of that
branch: the read returns the word as it is in the macro at the granted
cycle, whichever set is active.

Using the block
---------------

After both resets, the host writes ``PARTNER`` and ``SHIFT``, writes the
inactive coefficient set of each branch (set 1, since set 0 is active after
reset but not committed) and commits it. Until its first commit, a
branch's items use zero coefficients, so their estimates are zero. They
still pair and make passes. Samples accepted from the commit edge on use the
committed set. To read the correlation, the host writes ``SNAPSHOT``, polls
``STATUS`` until ``snap_busy`` is low, and reads the correlation window. To
update coefficients, it writes the inactive set and commits again.
