# Flat timing of the routed pimc at one corner, port by port, with and without the derates

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
foreach part $::env(VIEWS_SDC) { source $part }
write_sdc -no_timestamp -digits 4 $::env(VIEWS_FLAT_SDC)

set ports_script [file join [file dirname [info script]] views_ports.tcl]
set ::env(VIEWS_PORTS_OUT) $::env(VIEWS_FLAT_DERATED)
source $ports_script

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set ::env(VIEWS_PORTS_OUT) $::env(VIEWS_FLAT_PLAIN)
source $ports_script
puts "session done"
