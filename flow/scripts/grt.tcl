# Grouse-CRR global routing

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

# read the slow and fast views
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${tag}_*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach lib [lsort [glob $kit/lib/fake*.lib]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_IN)
puts "stage: loaded $::env(FLOW_IN)"
set block [ord::get_db_block]

# read the constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $kit/openroad/setRC.tcl
source $rules/padding.tcl

# set the layers
# Non-leaf clock nets take M6 and M7, every other net M2 to M7. M6 and M7 are left whole, since their reserved tracks
# are already out of the grid.
source $rules/clock_layers.tcl
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# route
tee -variable messages {global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt \
    -allow_congestion -verbose}

# read the overflow per layer
set summary [open $out/grt.rpt w]
set layers 0
set total_overflow ""
foreach line [split $messages \n] {
    if {[regexp {^\s*(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer \
            resource demand usage horizontal vertical overflow]} {
        puts $summary "${layer}_usage_pct $usage"
        puts $summary "${layer}_overflow $overflow"
        incr layers
    } elseif {[regexp {^\s*Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> \
            resource demand usage horizontal vertical overflow]} {
        set total_overflow $overflow
        puts $summary "total_usage_pct $usage"
        puts $summary "total_overflow $overflow"
    }
}
if {$layers == 0 || $total_overflow eq ""} {
    close $summary
    error "grt: no congestion table in the router's report"
}
puts "grt: total overflow $total_overflow"

# repair slew and timing on the global routes at both corners
# Hold misses at the SRAM write pins only show once the wires are known, and repairing them here keeps them out of
# the routed ECO. scan_en is freed for hold repair, so that shift paths are repaired as the shift mode times them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
estimate_parasitics -global_routing
puts [format "grt: before repair, SS WNS %.1f ps, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_supplies
tee -variable messages {global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt -verbose}
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> total_overflow]} {
    close $summary
    error "grt: no congestion table after the incremental route"
}
puts $summary "repaired_overflow $total_overflow"
puts "grt: total overflow $total_overflow after repair"
# Detailed routing starts only with no overflow, so the flow stops here when repair leaves any.
if {$total_overflow > 0} {
    close $summary
    save_checkpoint grt_overflow
    error "grt: overflow $total_overflow remains after repair; see $out/congestion_incremental.rpt"
}

# count trunk guides that run below M6
# A guide on a lower layer that spans more than one routing cell is wiring, not pin access.
set grid [$block getGCellGrid]
set cells_x [$grid getGridX]
set tile [expr {[lindex $cells_x 1] - [lindex $cells_x 0]}]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set low_guides 0
foreach net [$block getNets] {
    if {$trunk_rule eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    incr trunks
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] < 6 && max([$box dx], [$box dy]) > $tile} {
            incr low_guides
        }
    }
}
puts $summary "trunk_nets $trunks"
puts $summary "trunk_guides_below_m6 $low_guides"
puts "grt: $trunks trunk nets, $low_guides guides below M6 beyond pin access"

# report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing.rpt
foreach corner {ss ff} {
    set wns [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $summary [format "%s_wns_ps %.1f" $corner $wns]
    puts $summary [format "%s_tns_ps %.1f" $corner $tns]
    puts $summary [format "%s_hold_wns_ps %.1f" $corner $hold]
    puts [format "grt: %s WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] $wns $tns $hold]
}
close $summary

save_checkpoint grt

# draw the congestion
# The heat map is filled only inside a GUI session, so the picture is saved from one.
gui::show "gui::set_display_controls {*} visible false; gui::set_display_controls {Instances/*} visible true; \
    gui::set_display_controls {Instances/Physical/*} visible false; \
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true; \
    save_image -width 900 $out/congestion.png; exit" false
