# Standalone SDC of one mode at the slow and fast corners, with the first mode also the LEF and netlists

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_DB)
foreach corner $corners { read_spef -corner $corner $::env(VIEWS_SPEF_$corner) }

# Constraint parts as sign-off reads them, once the tree is built
set ::clock_tree_built 1
foreach part $::env(VIEWS_SDC) { source $part }
report_checks -path_delay min_max -group_path_count 5 -format end -digits 4 > $::env(VIEWS_PATHS)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)

if {$::env(VIEWS_FIRST) eq "1"} {
    write_abstract_lef $::env(VIEWS_OUT)/pimc.lef
    write_verilog $::env(VIEWS_OUT)/pimc.v
    write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/pimc_pg.v
}
puts "session done"
