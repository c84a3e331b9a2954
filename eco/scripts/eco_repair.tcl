# Grouse-CRR timing repair after the functional ECO

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
set_thread_count $::env(FLOW_THREADS)
package require json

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
source $rules/clock_layers.tcl
source $rules/padding.tcl
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# read the wires extracted from the routed database
# Extraction ran in a session of its own, because it drops the router's patches from the database it reads. The
# placement estimate comes first only to give the resizer a source for the nets that it changes, since with the global
# router's it stopped on an untouched net whose routes it could not read (RSZ-0074).
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

proc timing_summary {label} {
    set figures {}
    foreach corner {ss ff} {
        lappend figures [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
    }
    lassign $figures ss_setup ss_hold ff_setup ff_hold
    puts [format "eco: %s, setup WNS %.1f ps at SS and %.1f ps at FF, hold WNS %.1f ps at SS and %.1f ps at FF" \
        $label $ss_setup $ff_setup $ss_hold $ff_hold]
    return $figures
}
set before [timing_summary "routed"]
lassign $before ss_setup ss_hold ff_setup ff_hold

# hold every start cell and net as it is
# Only the cells that the ECO added may be resized, and new buffers go only on nets that they drive or load, so that
# the clock tree, the placement and the other paths of release 1.1 stand.
set start [dict create]
set new_cells 0
set held {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        incr new_cells
        continue
    }
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    lappend held [sta::find_instance [$inst getName]]
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set free 0
    foreach iterm [$net getITerms] {
        if {[string match eco_* [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {!$free} {
        lappend held [sta::find_net [$net getName]]
        incr held_nets
    }
}
set_dont_touch $held
puts "eco: [dict size $start] start cells and $held_nets nets held, $new_cells new cells free"
set copied [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        dict set copied [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# repair the new paths
set repaired 0
set splits 0
set markers 0
set rerouted 0
if {min($ss_setup, $ff_setup) < 0 || min($ss_hold, $ff_hold) < $::env(ECO_HOLD_MARGIN)} {
    global_route -start_incremental
    if {min($ss_setup, $ff_setup) < 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -repair_tns 100
    }

    # split the cone's loads off start registers whose own paths still fail setup
    # The copied cones load the output nets of the operand registers, and the resizer cannot buffer them off a held
    # driver (RSZ-0075). A buffer next to the register then takes every load on a new cell, so that the register's
    # start paths see one added pin.
    tee -quiet -variable violations {report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format json}
    set sources [lsort -unique [lmap check [dict get [json::json2dict $violations] checks] {dict get $check startpoint}]]
    foreach source $sources {
        set split [string last / $source]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $source 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL" || ![dict exists $start [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm [string range $source [expr {$split + 1}] end]] getNet]
        set cone_loads {}
        set start_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match eco_* [[$iterm getInst] getName]]} {
                lappend cone_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            } else {
                incr start_loads
            }
        }
        if {![llength $cone_loads] || !$start_loads} {
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [$net getName]] -load_pins $cone_loads \
            -buffer_name eco_split_$splits -net_name eco_split_net_$splits
        puts "eco: [llength $cone_loads] cone loads of $source moved behind eco_split_$splits"
        incr splits
    }
    if {$splits} {
        timing_summary "after $splits load splits"
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -repair_tns 100
    }
    if {min($ss_hold, $ff_hold) < $::env(ECO_HOLD_MARGIN)} {
        unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
    }
    timing_summary "after repair, on estimated wires for the new nets"

    # legalize the repair's cells with every other cell locked
    # Only the cells that the repair added or resized move, with two free sites on each side, so that none of them
    # abuts a placed cell whose pins the function route reached. Without the gap, a resized cell beside
    # low_data[124]_reg cut its scan-enable pin's access (DRT-1231), and rerouting that 60-load net left 170 markers
    # (run R8).
    remove_fillers
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            continue
        }
        if {![dict exists $copied $name] || [lindex [dict get $copied $name] 1] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $changed]} {
        set_placement_padding -instances $changed -left 2 -right 2
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    puts "eco: [llength $changed] cells added or resized by the repair, placed with every other cell locked"

    # reroute the nets of the cells that the repair added, resized or moved
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $start $name]} {
            if {[dict get $start $name] ne $now} {
                error "eco: start cell $name moved or changed in the repair"
            }
            continue
        }
        if {[dict exists $copied $name] && [dict get $copied $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    global_route -end_incremental -verbose
    set repaired [expr {[llength [$block getInsts]] - [dict size $start] - $new_cells}]
    puts "eco: repair added $repaired cells"
    lassign [route_touched [dict values $touched] repair] attempts rerouted markers
}

# list the hold endpoints under the margin
file delete $out/hold_under_margin.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 40 -format end \
        >> $out/hold_under_margin.rpt
}
save_checkpoint repair

# repair the trunk nets with pieces below M6
lassign [repair_trunks $out/repair.odb] pieces pieces_after

# write the summary
set handle [open $out/eco_repair.rpt w]
foreach name {ss_setup ss_hold ff_setup ff_hold} value $before {
    puts $handle [format "routed_%s_wns_ps %.1f" $name $value]
}
puts $handle "load_splits $splits"
puts $handle "repair_cells_added $repaired"
puts $handle "repair_nets_rerouted $rerouted"
puts $handle "router_violations $markers"
puts $handle "trunk_pieces_routed $pieces"
puts $handle "trunk_pieces_repaired $pieces_after"
close $handle
