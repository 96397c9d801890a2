# The block as one Liberty cell in a wrapper, port by port

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design pimc_wrapper
read_sdc $::env(VIEWS_WRAPPER_SDC)

source [file join [file dirname [info script]] views_ports.tcl]
puts "session done"
