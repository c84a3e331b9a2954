# Grouse-CRR timing repair of the functional ECO
#
# Reads the trial run of the function stage, routed and extracted, repairs setup and hold on the new cells, and writes
# what the repair changed as edits for the function stage's final run, which applies them to the same placed cones
# before its one route.

source $::env(FLOW_SCRIPTS)/load.tcl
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

# snapshot the connections, so that the repair's changes can be written as edits
proc connections {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set result [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    return $result
}
set before_connections [connections]
set before_nets [lsort [lmap net [$block getNets] {$net getName}]]
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# repair the new paths
set margin $::env(ECO_SETUP_MARGIN)
set splits 0
global_route -start_incremental
if {min($ss_setup, $ff_setup) < $margin} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100

    # split the cone's loads off start registers whose own paths are still under the setup margin
    # The copied cones load the output nets of the operand registers, and the resizer cannot buffer them off a held
    # driver (RSZ-0075). A buffer next to the register then takes every load on a new cell, so that the register's
    # start paths see one added pin.
    tee -quiet -variable violations "report_checks -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -format json"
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
            if {[dict exists $start [[$iterm getInst] getName]]} {
                incr start_loads
            } else {
                lappend cone_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
        repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100
    }

    # size the new cells for the setup margin
    # Every pass sizes and swaps Vt only: the resizer's rebuffering took up cone nets whose global routes it could not
    # read (RSZ-0074), with a margin in R9's first pass and without one on the padded trial, and new buffers come from
    # the load splits above.
    if {min([sta::worst_slack -max -corner ss], [sta::worst_slack -max -corner ff]) < $margin} {
        repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
            -skip_buffer_removal -repair_tns 100
    }
}
if {min($ss_hold, $ff_hold) < $::env(ECO_HOLD_MARGIN)} {
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
}
set after [timing_summary "after repair, on estimated wires for the changed nets"]

# list the hold endpoints under the margin
file delete $out/hold_under_margin.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 40 -format end \
        >> $out/hold_under_margin.rpt
}

# write the edits
# New nets first, then new cells at the resizer's locations, then new masters, then every pin whose net changed.
# The repair removes nothing, and a start cell may gain no new master.
set after_nets [lsort [lmap net [$block getNets] {$net getName}]]
set new_nets [lmap name $after_nets {expr {$name in $before_nets ? [continue] : $name}}]
if {[llength $after_nets] - [llength $new_nets] != [llength $before_nets]} {
    error "eco: the repair removed nets"
}
set lines {}
foreach name $new_nets {
    lappend lines [list eco_net $name]
}
set cells_added 0
set cells_resized 0
set after_insts 0
foreach inst [$block getInsts] {
    incr after_insts
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before_insts $name]} {
        lassign [$inst getLocation] x y
        lappend lines [list eco_cell $name $master $x $y]
        incr cells_added
    } elseif {[dict get $before_insts $name] ne $master} {
        if {[dict exists $start $name]} {
            error "eco: the repair gave start cell $name a new master"
        }
        lappend lines [list eco_master $name $master]
        incr cells_resized
    }
}
if {$after_insts - $cells_added != [dict size $before_insts]} {
    error "eco: the repair removed cells"
}
set moved_pins 0
dict for {key net} [connections] {
    if {![dict exists $before_connections $key] || [dict get $before_connections $key] ne $net} {
        lappend lines [list eco_connect {*}$key $net]
        incr moved_pins
    }
}
set handle [open $out/edits.tcl w]
puts $handle "# Generated by eco/scripts/eco_repair.tcl from the trial run of the function stage. Do not edit."
puts $handle [join $lines \n]
close $handle
puts "eco: repair edits: [llength $new_nets] nets, $cells_added cells added, $cells_resized resized, $moved_pins pins\
    connected"

# write the summary
set handle [open $out/eco_repair.rpt w]
foreach name {ss_setup ss_hold ff_setup ff_hold} value $before estimate $after {
    puts $handle [format "trial_%s_wns_ps %.1f" $name $value]
    puts $handle [format "repaired_%s_wns_ps %.1f" $name $estimate]
}
puts $handle "load_splits $splits"
puts $handle "repair_nets_added [llength $new_nets]"
puts $handle "repair_cells_added $cells_added"
puts $handle "repair_cells_resized $cells_resized"
puts $handle "repair_pins_connected $moved_pins"
close $handle
