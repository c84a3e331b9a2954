# Hand-off port groups

set port_groups {
    rx_in     {rx_valid rx_data[*] rx_meta[*] rx_last}
    rx_ready  {rx_ready}
    tx_out    {tx_valid tx_data[*] tx_meta[*] tx_last tx_status[*]}
    tx_credit {tx_credit}
    axi_in    {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
    axi_out   {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}
    core_rst  {core_rst_n}
    host_rst  {host_rst_n}
    scan_in   {scan_in[*]}
    scan_out  {scan_out[*]}
}

# worst path of one group and check as "slack start end", or "none"
proc worst_group_path {ports direction delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst "none"
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# write the worst setup and hold path of every group
proc write_group_slacks {file} {
    global port_groups
    set handle [open $file w]
    puts $handle "group\tdirection\tports\tcheck\tslack_ps\tstartpoint\tendpoint"
    foreach {group patterns} $port_groups {
        set ports [get_ports $patterns]
        set direction [get_property [lindex $ports 0] direction]
        foreach {check delay} {setup max hold min} {
            set worst [worst_group_path $ports $direction $delay]
            if {$worst eq "none"} {
                puts $handle "$group\t$direction\t[llength $ports]\t$check\tnone\t-\t-"
            } else {
                lassign $worst slack start end
                puts $handle [format "%s\t%s\t%d\t%s\t%.3f\t%s\t%s" $group $direction [llength $ports] $check $slack \
                    $start $end]
            }
        }
    }
    close $handle
    puts "handoff: wrote $file"
}
