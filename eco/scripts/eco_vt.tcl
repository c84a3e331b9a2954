# Grouse-CRR Vt swaps on the ECO's routed database
#
# The function stage routes every touched net afresh, so its wires differ from the trial's on which the repair was
# found, and setup can end a few picoseconds under zero. This stage mends the last setup misses on the routed
# database without moving a cell or a wire: on the worst path it swaps a combinational cell from LVT to the SLVT cell
# of the same size, whose layout differs only in its threshold-voltage layers, and times again, until every path has
# the margin or the worst path has no cell left to swap. New cells are swapped before release 1.1's cells, and a swap
# that would take a hold path through the cell under the hold floor is undone. Registers, clock gates, clock cells and
# macros are never swapped.

source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(FLOW_THREADS)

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
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

set margin $::env(ECO_VT_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)

# the cells that the ECO added
set new_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "eco_cell"} {
        dict set new_cells [lindex $line 1] 1
    }
}
close $handle

proc figures {} {
    set result {}
    foreach corner {ss ff} {
        lappend result [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
    }
    return $result
}
proc summary {label} {
    lassign [figures] ss_setup ss_hold ff_setup ff_hold
    puts [format "eco: %s, setup WNS %.1f ps at SS and %.1f ps at FF, hold WNS %.1f ps at SS and %.1f ps at FF" \
        $label $ss_setup $ff_setup $ss_hold $ff_hold]
}

# Return the worst hold slack of the paths through an instance's outputs, at either corner.
proc hold_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach corner {ss ff} {
            foreach path [find_timing_paths -path_delay min -corner $corner -through $pin] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}

# Return the SLVT master of an LVT combinational cell, or NULL.
proc slvt_master {inst} {
    global db
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILL|DECAP|TAP)} $name]} {
        return NULL
    }
    return [$db findMaster [string range $name 0 end-1]SL]
}

summary "routed"
set before [figures]
set swaps {}
set tried [dict create]
set stop "every path has the margin"
for {set round 0} {$round < 400} {incr round} {
    if {min([sta::worst_slack -max -corner ss], [sta::worst_slack -max -corner ff]) >= $margin} {
        break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    # the path's cells, each with its stage delay, new cells first and then the slowest first
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [slvt_master $inst] ne "NULL"} {
                set rank [expr {[dict exists $new_cells [$inst getName]] ? 0 : 1}]
                lappend candidates [list $rank [expr {-($arrival - $previous)}] $inst]
            }
        }
        set previous $arrival
    }
    set swapped 0
    foreach candidate [lsort -index 1 -real [lsort -index 0 -integer $candidates]] {
        set inst [lindex $candidate 2]
        set name [$inst getName]
        dict set tried $name 1
        set old [$inst getMaster]
        set hold_before [hold_through $inst]
        replace_cell [sta::find_instance $name] [[slvt_master $inst] getName]
        set hold_after [hold_through $inst]
        if {$hold_after < min($hold_floor, $hold_before)} {
            replace_cell [sta::find_instance $name] [$old getName]
            puts [format "eco: %s not swapped, hold through it would read %.1f ps" $name $hold_after]
            continue
        }
        lappend swaps [list $name [$old getName] [[$inst getMaster] getName]]
        set swapped 1
        break
    }
    if {!$swapped} {
        set stop "the worst path has no cell left to swap"
        break
    }
}
if {$round >= 400} {
    set stop "the round limit"
}
summary "after [llength $swaps] Vt swaps, stopped at $stop"
set after [figures]

# every swapped cell keeps its place
foreach swap $swaps {
    set inst [$block findInst [lindex $swap 0]]
    if {[[$inst getMaster] getWidth] != [[$db findMaster [lindex $swap 1]] getWidth]} {
        error "eco: [lindex $swap 0] changed its width"
    }
}
save_checkpoint vt

set handle [open $out/vt_swaps.txt w]
foreach swap $swaps {
    puts $handle [join $swap " "]
}
close $handle
set handle [open $out/eco_vt.rpt w]
foreach name {ss_setup ss_hold ff_setup ff_hold} value $before final $after {
    puts $handle [format "routed_%s_wns_ps %.1f" $name $value]
    puts $handle [format "swapped_%s_wns_ps %.1f" $name $final]
}
puts $handle "vt_swaps [llength $swaps]"
puts $handle "vt_swaps_new_cells [llength [lmap swap $swaps {expr {[dict exists $new_cells [lindex $swap 0]] ? 1 : [continue]}}]]"
puts $handle "stopped_at $stop"
close $handle
if {min([lindex $after 0], [lindex $after 2]) < 0} {
    puts "eco: WARNING setup still fails after the Vt swaps"
}
