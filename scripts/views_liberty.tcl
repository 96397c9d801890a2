# Liberty model of the routed pimc at one corner, with only that corner loaded

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# The ports' slews under the board's driver, which the model's session takes without the driver
if {$::env(VIEWS_STEP) eq "slews"} {
    set file [open $::env(VIEWS_SLEWS) w]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slew [get_property $port slew_${side}_$edge]
                puts $file "set_input_transition -$edge -$side $slew \[get_ports {$name}\]"
            }
        }
    }
    close $file
} else {
    write_timing_model -library_name pimc_$::env(VIEWS_CORNER) -cell_name pimc $::env(VIEWS_MODEL)
}
puts "session done"
