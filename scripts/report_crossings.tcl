# Clock-crossing slack, one corner

set db_file $::env(CROSS_DB)
set spef_file $::env(CROSS_SPEF)
set sdc_file $::env(CROSS_SDC)
set corner $::env(CROSS_CORNER)
set libs $::env(CROSS_LIBS)
set report_file $::env(CROSS_REPORT)

suppress_message STA 1212
foreach path [concat $libs [list $db_file $spef_file $sdc_file]] {
    if {![file readable $path]} {
        puts "report_crossings: ERROR can't read $path"
        exit 2
    }
}

# read the design with its parasitics
foreach lib $libs {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# find the worst path of each direction and check
set handle [open $report_file w]
puts $handle "corner $corner"
foreach {launch capture} {host_clk core_clk core_clk host_clk} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "report_crossings: ERROR no $check path from $launch to $capture at $corner"
            exit 2
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $handle [format "%s %s %s %.1f %s %s" $launch $capture $check $slack $start $end]
        puts [format "report_crossings: %s, %s to %s, %s slack %.1f ps (%s to %s)" $corner $launch $capture $check \
            $slack $start $end]
    }
}
close $handle
