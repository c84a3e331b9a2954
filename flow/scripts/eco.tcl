# Grouse-CRR timing ECO on the routed database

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
source $rules/clock_layers.tcl
source $rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# read the wires extracted from the routed database
# Extraction ran in a session of its own, because it drops the router's patches from the database it reads.
foreach corner {ss ff} {
    read_spef -corner $corner $out/drt.spef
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
set worst_setup [expr {min($ss_setup, $ff_setup)}]
set worst_hold [expr {min($ss_hold, $ff_hold)}]

# snapshot the placement
set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair the last violations
set changed 0
set markers 0
if {$worst_setup < 0 || $worst_hold < 0} {
    global_route -start_incremental
    if {$worst_setup < 0} {
        repair_timing -setup -skip_pin_swap -repair_tns 100
    }
    if {$worst_hold < 0} {
        unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
        repair_timing -hold -hold_margin 8 -max_buffer_percent 5
    }

    # legalize only new and resized cells
    # Every other cell is locked while they are placed, so that the rest of the routed timing holds.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
            continue
        }
        if {[lindex [dict get $snapshot $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # count the cells that changed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne \
                [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr changed
        }
    }
    puts "eco: $changed cells added, moved or resized"
    global_route -end_incremental

    # route every net again from its guides
    # Rerouting only the touched nets stopped twice, once on port nets that the router could not reconnect (DRT-0206)
    # and once on an untouched flop pin that lost its access point next to a new buffer (DRT-1231). A full detailed
    # route from the updated guides avoids both.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $out/eco_violations.rpt -or_seed 1 -verbose 1
    set handle [open $out/eco_violations.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "eco: $markers violations left by the router"
} else {
    puts "eco: no violation at either corner, nothing to repair"
}

# write the summary
# Timing after the ECO is read from the final stage's extraction, since every wire here is new.
set handle [open $out/eco.rpt w]
foreach name {ss_setup ss_hold ff_setup ff_hold} value $before {
    puts $handle [format "routed_%s_wns_ps %.1f" $name $value]
}
puts $handle "changed_cells $changed"
puts $handle "router_violations $markers"
close $handle

save_checkpoint eco
