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

The design is **not signed off**. The RTL, the model and the bench are
complete and the bench passes bit-exact. The flow runs through detailed
placement. The clock tree, routing, GDS and a whole `signoff run` are the
next work, and RTL freeze is not declared.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| throughput | 15.36 Msps | 15.36 Msps | bench `workload` | 11e5fb8 |
| latency, later transmit sample to corrected sample | at most 24 cycles | 20 (workload), 22 (neighbour, reverse, pairwise maps) | bench `workload`, `latency` | 11e5fb8 |
| bit-exact against the model, random stalls and host writes | all runs | 12 of 12 runs pass | `make test` | 11e5fb8 |
| mutants | 85% of 30, 70% of 20 in control | pass | `make test` | 11e5fb8 |
| cells | about 30,000 (estimate) | 62,683 at the floorplan, LANES 3 | `runs/place_rtl.rst` | bae0257 |
| outline | 1.4:1 at 53% | 2106.24 x 1504.44 um core, 52.7% | `runs/place_rtl.rst` | bae0257 |
| setup, slow corner, after placement | worst slack no worse than -0.41 ns | -1.41 ns before timing repair | `runs/place_rtl.rst` | bae0257 |
| core clock | 8.138 ns | 8.138 ns in every run | | |
| hold, stall group, IR drop, DRC, LVS | sign-off targets | not run yet | | |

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
