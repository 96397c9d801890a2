# Vieques-PIMC

Vieques-PIMC is the time-shared passive-intermodulation canceller of an
eight-branch FDD radio unit. For each transmit sample it forms a third-order,
a fifth-order and a cross basis term, runs them through a complex FIR whose
taps belong to the branch, and subtracts the estimate from the branch's
receive sample. A sign-error correlator accumulates the residual against the
basis history for the host, which reads it and writes new coefficients over
AXI4-Lite. It is one flat macro on IHP SG13G2 at 122.88 MHz with six SRAM
macros. The design is flat, so its flat timing is the top's own timing.

![placement](runs/pimc_placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. The RTL, the reference model and the bench are
complete, and the bench passes bit-exact with random stalls and host traffic.
The flow runs through detailed placement with setup repair at both corners.
The clock tree, routing, GDS and a whole `signoff run` are the next work, and
RTL freeze is not declared.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| throughput | 15.36 Msps | 15.36 Msps | bench `workload` | 888b51f |
| latency, later transmit sample to corrected sample | at most 24 cycles | 20 (workload), 22 (neighbour, reverse and pairwise maps) | bench `workload`, `latency` | 888b51f |
| bit-exact against the model, random stalls and host writes | every run | 12 of 12 runs pass | `make test` | 888b51f |
| mutants | 85% of 30, 70% of 20 in control | pass | `make test` | 888b51f |
| coverage (from RTL freeze) | 90% of lines and branches | 99.6% of lines, 98.5% of branches | `signoff --only coverage` | d6d2427 |
| cells | about 30,000 (estimate) | 56,851 logic cells, 7,994 flops, LANES 3 | `runs/place_rtl.rst` | 888b51f |
| outline | 1.4:1 at 53% | core 2111.52 x 1508.22 um, die 2133.60 x 1530.90 um, 52.9% | `.ci/run` placement | c396a43 |
| setup at placement, slow corner | within 5% of the period (-0.41 ns) | -0.23 ns, TNS -1.31 ns | `runs/place_repair.rst` | c396a43 |
| setup at placement, fast corner | met | +2.06 ns | `runs/place_repair.rst` | c396a43 |
| stall path group | positive setup and hold, both corners | setup +1.63 ns slow, +5.34 ns fast, hold +0.53 and +0.19 ns at placement, ideal clocks | `runs/place_repair.rst` | c396a43 |
| core clock | 8.138 ns | 8.138 ns in every run | | |
| hold, IR drop, DRC, LVS, equivalence, power | sign-off targets | not run yet | | |

The planned 30,000 cells was an estimate. The first full-size synthesis gave
about twice that, and the outline follows the synthesized area. The
limits' `cells = 60000` is read by `signoff` as the planned size, with 1.5
times that as the ceiling, while its comment calls it a ceiling of twice the
plan.

Known weaknesses, found by reasoning or by the mutants and not fixed:

- A receive sample that matches a new item while its branch's holding entry
  still waits for an older estimate goes to a shared spill entry, and leaves
  uncorrected unless its estimate arrives in that same cycle. Two branches
  overrunning at once lose the second sample. The arrival rule never leads
  there.
- Seven of the drawn mutants survive (two lost resets, two work-queue write
  compares, a self-queued flag, a history-read landing flag and a spill
  step), within the bars. Each is argued unobservable within the arrival
  rule, none is proved.
- The correlator's pass queue of 16 rests on the bench's runs (peak 12), not
  on a bound, and the model does not model dropped passes.
- A core-domain access that arrives in the few cycles before the host side
  sees a core reset can end with OKAY or SLVERR.

## Use

The test command is

    make test

It runs the model's unit tests, then `signoff run signoff/pimc.toml --only
lock,design,bench,mutants`. `make place` takes the design through detailed
placement in `build/flow`, `make early` runs sign-off's early checks on the
placed database, and `make cases` regenerates the bench's stimulus and
expected files from the model. CI runs `.ci/run`.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang) | synthesis, floorplan, placement |
| Verilator | the bench (through `signoff`) |
| Python 3 with docutils | the reference model, case generator and document check |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |
