# Vieques-PIMC

Vieques-PIMC is the time-shared passive-intermodulation canceller of an
eight-branch FDD radio unit. For each transmit sample it forms a third-order,
a fifth-order and a cross basis term, runs them through a complex FIR whose
taps belong to the branch, and subtracts the estimate from the branch's
receive sample. A sign-error correlator accumulates the residual against the
basis history for the host, which reads it and writes new coefficients over
AXI4-Lite. It is one flat macro on IHP SG13G2 at 122.88 MHz with six SRAM
macros. The design is flat, so its flat timing is the top's own timing.

![layout](runs/pimc_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the bench, mutants and proofs
in [doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes and
hand-off views in [doc/integration.rst](doc/integration.rst) and the
project's own checks in [doc/checks.rst](doc/checks.rst). Runs are recorded
in [runs/](runs/).

## Status

Main's RTL is that of c9c6441. It mends four losses that streams inside
the rules met on release 1.5's RTL (aa49785):

- Two passes of one branch in consecutive cycles overwrote one pending
  register. `pimc_rx` now queues passes in a queue of 16, written up to
  twice a cycle, which cannot overflow for any stream (doc/spec.rst,
  Receive rule).
- A transmit sample was ignored while a held cross request named its
  branch as partner. `pimc_basis` now takes a partner power only at the
  release, so the held request keeps its own.
- A round start was ignored while a branch it closes still had a cross
  value in the multiplier. The close now takes that value as it lands.
- Where the arrival rule brings a branch's ready edges 4 cycles apart, a
  third item could find both receive entries holding finished samples.
  Each branch now has a final register ahead of its entries.

The streams that showed each loss run as segments of `rx_faults` and
`config` (doc/verification.rst, Passes, acceptance and the final
register). The bench passes at LANES 3 and 4, `make test` and `make
formal` pass, and `tb/formal/rx_arrival.sby` proves the receive side's
storage for a branch whose ready edges come as close as the arrival rule
allows. A CI dry run (clean clone of 7baef49, empty HOME) passed
`.ci/run` in 968 s; the later commits change the README only.

The flow of ac2f21d removes strings of four or more rebuffer cells after
the setup repair at global routing and gives the `rxc_*` output registers
a clock 0.3 ns after the skew trim's target (`flow/cts.tcl`). The ECO stage
of 419ae4d buffers weak gates that drive long wires on failing paths, and
09325e4 adds later rounds (`flow/eco_more.sh`), the first of which delays
the gated clock branches of failing captures. 638f443 adds two more rounds
(`flow/eco_skew.sh`, `flow/eco_skew.tcl`): they delay the clock pins of
failing captures one buffer at a time, clock a path's launcher one clock
buffer earlier where its capture may not move, and resize drivers within
2% of their capacitance limit (`runs/eco.rst`). Every round runs in `make
signoff` and is kept only where sign-off finds no figure worse.

**The layout of this RTL is signed off.** The layout of record is run R22
(`runs/release16.rst`): `make signoff NUM_CORES=8 SIGNOFF_JOBS=8` from a
clean clone of c9c6441, with ECO rounds 1 and 3 to 6 kept and round 2 set
aside, the views committed at a5ea68d, and `runs/signoff.csv` from
`signoff run signoff/pimc.toml --record` on its build
(`runs/signoff_release16.txt`), which ends **SIGNOFF PASS** with 29 checks
passed and nothing pending. Setup is +0.051 ns at slow, hold +0.057 ns at
slow and +0.051 ns at fast, no slew, capacitance or fanout pin over its
limit, port skew 0.435 ns, IR drop 0.084%, power 70.6 mW at typical. The
sign-off run inside that `make signoff` failed only `design`, `rebuilt`
and `record`, because c9c6441 still had a thirteenth bench run and release
1.5's views; its own checks ran on the same build.

Release 1.5 (tag `v1.5`, run R21 on the RTL of aa49785) is the signed-off
block before it, and has the losses mended above.

Open:

- Setup at the slow corner is met by 51 ps, and the last two ECO rounds
  reached it by moving clock arrivals by script: 21 delay buffers at 20
  clock pins and two launchers clocked one clock buffer earlier
  (`runs/release16.rst`). The `rxc_*` registers set the port skew, 0.435 ns
  against 0.5 ns.
- The gated branches of the core_clk tree leave it at its root, so paths
  from the register tree into gated registers lose time at slow (run R22,
  `u_rx.hold_data`). The third ECO round delays such branches after the
  fact; the tree stage does not balance them.
- The last gate of the receive output word drives a long wire to the west
  edge's `rxc_*` registers (1.04 ns on run R22 before the ECO), which only
  the ECO's weak-driver buffers mend.
- `check-floorplan` lists the floorplan utilization (63.3% against 53 +-
  2%), and LANES 5 cannot be built with these macros (`flow/pending`).
- The core_clk register tree starts behind a string of delay buffers at its
  root (six on run R22, seven on run R20, nine on run R15). Why the tree builder added them
  was not traced.

The table gives run R22's sign-off (the record run on its build) and own
checks on c9c6441, with the views of a5ea68d.

| Target | Specification | Measured (run R22, c9c6441) | Run |
|---|---|---|---|
| throughput | 15.36 Msps | 15.36 Msps | sign-off `bench` |
| latency, later transmit sample to corrected sample | at most 24 cycles | 20 (workload), 22 (worst map) | sign-off `bench` |
| bit-exact against the model, random stalls with host writes and snapshots | every run | 12 of 12 runs pass on the RTL, and on the synthesized and final netlists; 12 of 12 at LANES 3 and at LANES 4 on the RTL | sign-off `bench`, `gatesim`, `make bench-lanes3`, `make bench-lanes4` |
| no correlator pass lost inside the rules | every stream inside the rules, LANES 3 to 5 | bound of 57 and no drop proved by 4-induction on `pimc_corr` at LANES 3 and 4 under the count's facts; `PASS_DROPPED` 0 and `PASS_PEAK` at most 57 asserted in every run; the streams that drop a pass with the lists of 8 (R4-3) and 16 (R4-4) hold with 32; LANES 5 not buildable (listed miss) | sign-off `bench`, `gatesim`, `make bench-lanes4`, `make formal`, `make queue-streams` |
| every matching receive sample leaves corrected, none lost or given twice | inside the receive rule | bench assertion in every run, with the two-item pairing and the storage segment in `rx_faults`; `tb/formal/rx_rule.sby` proved on `pimc_rx` for ready edges at least 56 cycles apart, `tb/formal/rx_arrival.sby` for a branch at the arrival rule's closest ready edges; the pass queue of `pimc_rx` proved never to overflow for any stream (`tb/formal/rx_pass_queue.sby`) | sign-off `bench`, `make formal` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20, one of each proved equivalent; survivors 3 and 95; 95 answered by a proof, 3 checked to 10 cycles on the transmit side with its receive-side proof undecided at 2,700 s | sign-off `mutants`, `make formal` |
| coverage | 90% of lines and branches | lines 99.7%, branches 98.3%; the bench never moves a final entry up past a leaving estimate, nor makes a close wait for a value in the multiplier | sign-off `coverage` |
| cells | planned 57,000 (ceiling 1.5 times) | 75,107 logic cells, 154,924 in the synthesized netlist | sign-off `size` |
| outline | die at most 3,266,330 um2, aspect 1.35 to 1.45 | 3,266,328 um2, 1.394 | sign-off `goals` |
| starting utilization | about 53% | 63.3% at the frozen outline (listed miss) | `make check-floorplan` |
| setup, func | met | +0.051 ns slow, +1.676 ns typical, +2.006 ns fast | sign-off `slack` |
| setup, shift | met | +1.762 ns slow, +4.434 ns typical, +5.881 ns fast | sign-off `slack` |
| hold, func and shift | met | +0.057 ns slow, +0.073 ns typical, +0.051 ns fast | sign-off `slack` |
| stall path group | positive setup and hold, slow and fast | setup +0.511 ns slow, +5.274 ns fast; hold +0.372 ns slow, +0.132 ns fast; 813 endpoints | `make stall-group` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst capacitance 290.4 fF against 300 fF | sign-off `electrical` |
| clock slew, port skew | 150 ps, 500 ps | 49.1 ps; 0.435 ns at worst (slow, `rxc_q[8]` on the late clock) | sign-off `clocks` |
| core_clk insertion | at most 2.5 ns at slow (doc/spec.rst) | mean 2.139 ns, registers 1.92 to 2.69 ns at slow (midway), so the latest registers are over the plan; the ECO's clock delays widen the spread (run R21: mean 2.171 ns, 1.89 to 2.73 ns) | sign-off `clocks`, `make clock-figures` |
| routing, antennas, LVS, equivalence, RTL match, crossings, structure | clean | clean | sign-off |
| DRC | clean | 0 markers, main rules | sign-off `drc` |
| static IR drop | 2% per rail | 0.084% (1.01 mV) at the worse rail | sign-off `ir` |
| electromigration | the LEF's DC limits | 0 of 972,365 segments and vias over the limit | `make em-check` |
| power | reported | 70.6 mW at typical on the bench workload (clock network 46.8 mW), glitches left out (release 1.5: 70.2 and 46.5 mW) | sign-off `power` |
| scan shift, eight chains | every chain shifts | pass, chains of 1,570 to 1,571 flops on core_clk and 129 on host_clk | `make scan-shift` |
| four-state after reset, host reset across the core edge (DR-6) | no unknown control output; old or new value | pass | `make gate-sim` |
| hand-off views | rebuilt equal to the committed ones; models within 50 ps of flat timing | equal (record run); models within 33 ps at slow and 24 ps at fast without derates, every figure within 2 ps of its median | sign-off `rebuilt`, `make check-views` |
| core clock | 8.138 ns | 8.138 ns in every run | |

## Release 1.6

Release 1.6 is the RTL of c9c6441 with the tests, proofs and documents of
the commits after it, and the layout of run R22 (`runs/release16.rst`),
signed off by the record run above; `signoff run --release` on the same
build, from the project's checkout at bffd1af, ends SIGNOFF PASS with 31
checks passed, `lock` and `record` among them
(`runs/signoff_release16_release.txt`). It is tagged `v1.6`. Against
release 1.5 it has 381 more flops (11,120), 2,256 more logic cells
(75,107) and 3.0% more standard-cell area (1,685,471 um2), and draws
70.6 mW at typical (release 1.5: 70.2 mW). Open at this release: the
floorplan utilization and LANES 5 (listed misses) and the open items
above.

## Release 1.5

Release 1.5 is the RTL of aa49785 (the behaviour of 6aa5338) with the
tests, proofs and documents of the commits after it, and the layout of run
R21 (`runs/release15.rst`), signed off by its record and release runs
(`runs/signoff_release15.txt`, `runs/signoff_release15_release.txt`), and
is tagged `v1.5`.
Against release 1.4 it has 370 more flops (10,739), 2,431 more logic cells
(72,851) and 4.6% more standard-cell area (1,637,062 um2), and draws
70.2 mW at typical (release 1.4: 65.6 mW). Open at this release: the
floorplan utilization and LANES 5 (listed misses), a setup margin of 2 ps
at slow, and the losses that release 1.6 mends.

## Release 1.4

Release 1.4 is tagged `v1.4`. It closes the pass queue's weakness of
release 1.2: the correlator's flight list of 32 (a974855, the RTL freeze)
makes a drop impossible inside the rules at LANES 3 and 4, by the proof
above. Its layout, views and figures are those of run R12
(`runs/release14.rst`): the RTL of a974855, the flow of 214f3bd, and the
views and `runs/signoff.csv` committed at acb66d9. `make signoff` from a
clean clone of 214f3bd (run R13) built the same layout byte for byte, and
its build passed `make signoff` and `--release` at the commits above.
Setup +0.039 ns and hold +0.029 ns at slow, hold +0.051 ns at fast, 70,420
logic cells, 65.6 mW at typical. Against release 1.2, 1,934 more flops
(+22.9%) raise the standard-cell area by 12.7% and the clock power by
5.3%, and the mean core_clk arrival at slow fell by 7.1%. Open at this
release: the floorplan utilization and LANES 5 (listed misses).

## Release 1.3

Release 1.3 is tagged `v1.3`. Its
layout, views and figures are those of run R1 (`runs/release13.rst`): the
RTL frozen at 7f98bb5, the flow of 1afdfec, the ECO of deb20af and the
views and `runs/signoff.csv` committed at 2b5b015. `make signoff` from a
clean checkout of dd95ac6 (run R3) rebuilt that layout and ended SIGNOFF
PASS, and `--release` on its build passed too. Setup +0.054 ns and hold +0.058 ns at slow, hold +0.042 ns at fast, 66,912
logic cells, 65.4 mW at typical. Against release 1.2, 504 more flops
(+6.0%) raise the standard-cell area by 2.9% and the clock power by 6.2%,
and the mean core_clk arrival at slow fell by 2.9%, with the SRAM branch
now 0.51 ns ahead of the registers (0.78 ns) for a cause not traced. The
commits after dd95ac6 change only documents, run records, the layout
picture and the pass queue's proofs (with their `make formal` tasks). Open at this
release: the pass queue's bound is not proved on the RTL, the flight list
of 8 can let the correlator fall behind under the count's facts (R4-3,
found after the tag), the models' core_clk offset and the floorplan
utilization are listed misses, and LANES 5 cannot be built. The insertion
change against release 1.2 is traced in `runs/release13.rst`.

## Release 1.2

Release 1.2 is tagged `v1.2` (d17a051) and signed off. Its
layout, views and figures are those of `make signoff` at 48fa2ea (run I),
repeated at c985f09 (run J, whose build gave the `--release` verdict):
the RTL frozen at c2666e8, the flow and ECO stage of release 1.1, and the
views under `views/` committed at f6c0cc4. Setup +0.158 ns and hold
+0.186 ns at slow, hold +0.017 ns at fast, 66,022 logic cells, 62.9 mW at
typical. The commits between 48fa2ea and the tag change only documents,
run records, proofs and the layout picture. Open at this release: the
floorplan utilization miss and the clock insertion against release 1.1.

## Release 1.1

Release 1.1 is tagged `v1.1` (efc14cb). It is signed off. Its
layout, views and figures are those of `make signoff` at 18a4dbd (run G):
the RTL frozen at d668419, the flow of a5283ea with the ECO stage of
33028c1, and the views under `views/` in that tag. Setup +0.233 ns and hold +0.126 ns
at slow, hold +0.043 ns at fast, 62,819 logic cells, 62.9 mW at typical,
IR drop 0.074%. The commits between 18a4dbd and the tag change only
documents, run records and the layout picture. Open at this release: the
clock insertion and power targets against release 1.0, and the host_clk
window of doc/integration.rst, Clocks.

## Release 1.0

Release 1.0 is tagged `v1.0` (ff472d3), the ECO'd layout of the flow at
8c9d71c with its views under `views/` in that tag. It is **not signed
off**: setup in functional mode at the slow corner missed by up to
1.368 ns at 199 endpoints, and 10 slew and 3 capacitance pins were over
their limits. `signoff run signoff/pimc.toml --release` on its build ended
SIGNOFF FAIL on exactly those two checks and passed the other 29
(`runs/signoff_final.txt`).

## Known weaknesses

Found by reasoning, by the mutants or by probe runs, and not fixed:

- A receive stream outside the receive rule can find both entries of a
  branch taken. The sample or estimate is then discarded and counted in
  `RX_OVERFLOW`, so such a stream loses samples (doc/spec.rst, Receive
  rule).
- The storage argument for the receive side under the arrival rule's
  closest ready edges (doc/spec.rst, Receive rule) rests on reasoning and
  on the bench. The receive-side proof (`tb/formal/rx_rule.sby`) keeps
  ready edges 56 cycles apart.
- A transmit sample is still ignored while its own branch holds back a
  cross request. Inside the arrival rule a held request is sent within
  the work queue's drain time, well before the branch's next sample 60
  cycles on, but no proof covers it.
- The hold of a cross request released by the partner's sample, while an
  older cross part of the branch still waits (pimc_tx_in), is reached by
  the `config` case, but no stream was found on which the RTL without it
  fails, so that route is not seen failing.
- No run applies a `host_rst_n` pulse shorter than a `host_clk` cycle, so
  what doc/interface.rst says of such a pulse rests on the construction of
  `pimc_reset_sync` alone.
- The late-pass segment of `rx_faults` (R3-2) relies on estimate timing
  that the model predicts to within 2 cycles, with nothing stalling.
- Two drawn mutants survive on the RTL of c9c6441: 3 over all modules and
  95 in control logic. Mutant 95 (the change of mutant 96 in the draw on
  aa49785) is proved unobservable within the arrival rule. Mutant 3 is
  checked on the transmit side to 10 cycles and argued beyond, and its
  receive-side proof (`tb/formal/mutant3.sby`) is undecided at its timeout
  of 2,700 s, so `make formal` leaves it out (doc/verification.rst).
- No case reaches the close's wait for a cross value still in the
  multiplier (`close_deferred` in `pimc_basis`). Inside the arrival rule
  the value lands by the close's edge at the latest, which the close
  bursts of `config` reach, so the wait itself is uncovered.
- Sign-off's `rtl` check compares 32 of 35,202 points of the final
  netlist (bits of `u_rx.final_data`) with the RTL by 20,000 random cycles
  only, not by proof (run R22).
- The storage segment of `rx_faults` starves branch 7 only while the
  estimates arrive exactly when the model's sequencer and
  `ESTIMATE_AFTER_LANES` put them. A pipeline change by a cycle would leave
  it passing without showing the third held item.
- No bench case moves a final younger entry of `pimc_rx` up past an older
  estimate that leaves: that step and the output arbitration's pick of the
  moved word are uncovered, and rest on the equivalence proof against the
  RTL of ab1b301, not on a comparison with the model.
- The pass queue's head register rests on the bench, on a probe build that
  compared it with the queue's head entry in every cycle of three runs at
  LANES 4, and on 3,000 random streams that gave the same fills and results
  as the queue without it, not on a proof: a 1-induction of that invariant
  alone failed, and it was left out of `tb/formal/pass_queue.sby`.
- That the work queue's registered head equals the head of the earlier
  RTL rests on the bench and an argument (an item's fields never change
  while one of its entries waits), not on an equivalence proof.
- The pass queue's bound of 57 is proved by 4-induction on `pimc_corr`
  at LANES 3 and 4 under the count's facts, which are the specification's
  rules written as budgets for the lanes, the write buffer and the
  arrivals. It is not proved on the whole design, whose lanes and buffer
  are only assumed to keep those budgets, and the joined scheduler and
  correlator have bounded checks only (doc/verification.rst).
- At LANES 3 the directed stream fills the queue of release 1.2 to 13 of 16
  and drops nothing, and no stream that we drove dropped a pass there, so
  the failing case on release 1.2's RTL exists at LANES 4 only.
- The lane count is 3 or 4. The requirements accept 3 to 5, but two
  coefficient banks feed four lanes at most, so LANES 5 stops at
  elaboration and `make bench-lanes5` fails (listed in `flow/pending`).
- The search of random streams found forced host stalls at least 30 cycles
  apart; the count uses the 17 that the proof gives for one kind of access
  and argues it for accesses of different kinds.
- A core-domain access that arrives in the few cycles before the host side
  sees a core reset can end with OKAY or SLVERR.
- The gate-level runs use one fixed delay per cell output, from the
  slow-corner SDF, with no wire delay and no timing check, because Icarus
  could not annotate the SDF that OpenSTA writes.
- The scan shift check traces the chain order from the netlist and the
  flow records only the chain lengths, so a reordering inside a chain that
  stays consistent passes.
- The IR feed points assume the chip's TopMetal2 straps and their order
  (VDD lowest). The EM check leaves the cell-pin joins to the rails
  unjudged and reads only scalar current-density limits.
- The Liberty models carry no on-chip variation. With the block's 5%
  derates they are optimistic at the inputs by up to 0.344 ns of setup
  and 0.192 ns of hold at the slow corner (`make check-views`, run R22),
  which the chip must keep in its input budgets.
- The ECO stage times new nets on their global routes, and a changed net
  that keeps its wires keeps its old extraction until sign-off extracts it
  again. It buffers nets within 5% of their slew limit for that reason, and
  SRAM outputs within 5% of their capacitance limit, and holds the cells'
  capacitance to the limits as they are. A new clock net is timed the same
  way, which is why a buffer at the `core_clk` pin left an SRAM input
  15 ps short of hold and was set aside (`runs/release13.rst`).
- The capture delay rounds judge a step by a fixed bound of 0.15 ns, not
  by the buffer's own delay (about 0.1 ns at slow), and a launcher they
  move up the tree is not counted among the ECO's changed cells in its
  summary, though both of its clock nets are routed again.
- The Liberty models put the `core_clk` edge 29 ps late at the slow corner
  (21 ps at fast, release 1.4), since they lump the load behind the pin.
  The chip must keep 30 ps of its input budgets at slow for it.
- `host_clk` may reach its pin at most 0.123 ns after `core_clk` and
  0.264 ns before it (release 1.4; 0.186 ns after in run R5, 0.070 ns in
  release 1.3): the host chain, sized at the tree stage, leaves the host
  registers 0.19 ns after the core registers' mean in the extracted layout
  (doc/integration.rst, Clocks).
- The tree stage's far-sink step (214f3bd) buffers a register or clock
  gate only beyond 250 um from its clock driver, distances chosen from run
  R8's layout, where the pins over the slew limit lay 613 to 826 um out.
  Registers up to 248 um out stay on the long wire (44.3 ps at worst in
  release 1.4).
- The mean `core_clk` insertion fell by 0.159 ns against release 1.2. The
  0.047 ns of it between runs R8 and R12 arises at the tree's root, whose
  port net was routed with 21.6 fF less though its pins stand where they
  stood, and the 0.106 ns between runs R5 and R8 was not traced
  (`runs/release14.rst`). The insertion thus moves with the detailed route
  of one net by tens of picoseconds.
- The SRAM clock branch leads the registers' mean by 0.47 ns at slow
  (release 1.4) against 0.78 ns in release 1.2. The tree taps the SRAM branch on the
  placement estimate, which overstates long clock wires, and in release 1.3
  it chose a tap on the ungated chain that does not speed up at routing
  (`runs/release13.rst`, Insertion against release 1.2).

## Use

The test command is

    make test

It runs the model's unit tests, the reset unit tests of `tb/unit` (`make
reset-tests`), then `signoff run signoff/pimc.toml --only
lock,design,bench,mutants,coverage`. `make place` takes the design through
detailed placement in `build/flow`, `make early` runs sign-off's early checks
on the placed database, `make cases` regenerates the bench's stimulus and
expected files from the model, `make bench-lanes3` and `make bench-lanes4`
build the bench with Verilator at either lane count and run its twelve runs
(sign-off builds LANES 3 only), `make bench-lanes5` fails at its build
as `flow/pending` lists, and `make formal` runs the proofs of `tb/formal`
(the receive rule on `pimc_rx`, the surviving mutants, the pass queue's
local facts, the counter model and bounded checks of its count, and the
proof of the queue's bound on the correlator's RTL at LANES 3 and 4; about
80 minutes), and `make queue-streams` drives 20,000 random streams of the
count through `pimc_corr` at its flight list of 32, at one of 16 and at
one of 8, which must drop passes (CI).
`check-floorplan` prints a failure that `flow/pending` lists as a listed
miss, and fails on a listed item that passes.
`make clock-figures` prints the clock figures of doc/integration.rst from
the final layout and sign-off's extraction. CI runs `.ci/run`.

`make signoff` rebuilds everything that is missing or whose inputs changed:
the flow to GDS (`build/flow/results/ihp-sg13g2/pimc/base`), the ECO stage
(variant `eco`, which sign-off reads) and its later rounds (`make
eco-clock`, `flow/eco_more.sh`; `make eco-skew`, `flow/eco_skew.sh`), the hand-off views (`make views`,
into `build/views`), then `signoff run signoff/pimc.toml` and the project's
own checks. It fails if any of them fails, and runs outside CI. The
project's stamps clear a stage's results when the content of its inputs
changes, but ORFS's own targets go by file dates, so a new checkout over an
old build folder reruns the flow from synthesis. A release run starts from
an empty build folder. The thread count is pinned at 8 (`NUM_CORES`), since a run
repeats exactly only at a fixed count.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang) | synthesis, layout, ECO, views |
| Verilator | the bench (through `signoff`, and `make bench-lanes3`, `bench-lanes4`) and `make queue-streams` |
| Icarus Verilog | the scan shift and gate-level runs (`scripts/scan_shift.py`, `scripts/gate_sim.py`) |
| OpenSTA | the hand-off views and their check |
| SymbiYosys with Yices and ABC | the receive-rule, mutant and pass-queue proofs (`make formal`) |
| OpenROAD's Python and KLayout (Python module) | the layout picture (`scripts/layout_image.py`) |
| Python 3 with docutils | the reference model, case generator and document check |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |
