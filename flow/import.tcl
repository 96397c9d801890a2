# Scan flops and the full constraints on the imported netlist

# scan_replace makes new instances, so it runs before the SDC that names registers is read.
# It must also come before the power grid, since on IHP it crashes once the grid exists.
scan_replace

# Later stages read the constraints back from 1_synth.sdc
read_sdc $::env(PIMC_FLOW_SDC)
