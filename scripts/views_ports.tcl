# Worst setup and hold paths at every data port, for check_views.py

set out $::env(VIEWS_PORTS_OUT)
set clock_ports {}
set file [open $out w]
foreach clock [all_clocks] {
    puts $file "#clock [get_name $clock] [get_property $clock period]"
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
close $file

foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set file [open $out a]
    puts $file "#port $name $direction"
    close $file
    if {$direction eq "input"} {
        report_checks -from $port -path_delay min_max -format json >> $out
    } else {
        report_checks -to $port -path_delay min_max -format json >> $out
    }
}

set file [open $out a]
puts $file "#end"
close $file
