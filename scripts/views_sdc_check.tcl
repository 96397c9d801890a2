# A written mode SDC on the view netlist in plain OpenSTA, with no other file

define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
    foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_verilog $::env(VIEWS_OUT)/pimc.v
link_design pimc
foreach corner $::env(VIEWS_CORNERS) { read_spef -corner $corner $::env(VIEWS_SPEF_$corner) }

read_sdc $::env(VIEWS_SDC_OUT)
report_checks -path_delay min_max -group_path_count 5 -format end -digits 4 > $::env(VIEWS_PATHS)
puts "session done"
