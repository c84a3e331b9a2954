# Grouse-CRR timing ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

# read the slow, fast and typical views
# The kit copy holds SS and FF, so the typical corner, which the clock-pin slew limit is judged at, is read from the
# platform.
define_corners ss ff tt
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${tag}_*.lib]] {
        read_liberty -corner $corner $lib
    }
}
set typical [lsort [glob $::env(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib*]]
if {[llength $typical] != 10} {
    error "eco: expected 10 Liberty files at TT, found [llength $typical]"
}
foreach lib $typical {
    read_liberty -corner tt $lib
}
foreach corner {ss ff tt} {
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
foreach corner {ss ff tt} {
    read_spef -corner $corner $out/drt.spef
}

# measure every clock pin's slew at TT and SS in sessions of their own
# Each session writes the slew of every clock pin, and a summary with the worst pin, as make clock-slew does.
proc measure_clock_slew {database spef label} {
    global kit out typical
    set slow [lsort [glob $kit/lib/asap7sc7p5t_*_SS_*.lib]]
    if {[llength $slow] != 10} {
        error "eco: expected 10 Liberty files at SS, found [llength $slow]"
    }
    set macros [lsort [glob $kit/lib/fake*.lib]]
    set slews [dict create]
    foreach corner {TT SS} libs [list $typical $slow] {
        set pins $out/clock_slew_${label}_$corner.txt
        exec env SLEW_DB=$database SLEW_SPEF=$spef SLEW_SDC=$::env(FLOW_SDC) SLEW_CORNER=$corner \
            SLEW_LIBS=[concat $libs $macros] SLEW_REPORT=$out/clock_slew_${label}_$corner.rpt SLEW_PINS=$pins \
            openroad -no_init -exit [file join [file dirname [info script]] .. .. scripts report_clock_slew.tcl] \
            > $out/clock_slew_${label}_$corner.log 2>@ stderr
        set handle [open $pins]
        foreach line [split [string trim [read $handle]] \n] {
            # Names hold backslashes before brackets, so the line is split, not read as a list.
            lassign [split $line " "] pin slew
            dict set slews $corner $pin $slew
        }
        close $handle
        set worst [tcl::mathfunc::max {*}[dict values [dict get $slews $corner]]]
        set over 0
        dict for {pin slew} [dict get $slews $corner] {
            if {$slew > $::clock_slew_aim} {
                incr over
            }
        }
        puts [format "eco: clock-pin slew %s at %s, worst %.1f ps, %d pins over %.0f ps" $label $corner $worst $over \
            $::clock_slew_aim]
        dict set slews worst_$corner $worst
        dict set slews over_$corner $over
    }
    return $slews
}
set clock_slew_aim 55.0
set slew_before [measure_clock_slew $::env(FLOW_IN) $out/drt.spef routed]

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

# find the leaf drivers of clock pins over the slew aim at TT
# The clock tree stage is meant to leave none, so this is a safety net.
set slow_leaves {}
dict for {pin slew} [dict get $slew_before TT] {
    if {$slew <= $clock_slew_aim} {
        continue
    }
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    lappend slow_leaves [[[[$iterm getNet] getFirstOutput] getInst] getName]
}
set slow_leaves [lsort -unique $slow_leaves]
puts "eco: [llength $slow_leaves] leaf drivers with clock pins over $clock_slew_aim ps at TT"

# Return the worst slew at TT over a list of pins, in ps.
proc typical_slew {pins} {
    set scenes [list [sta::find_scene tt]]
    set worst 0.0
    foreach pin $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
    }
    return $worst
}

# snapshot the placement
set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair the last violations
set changed 0
set markers 0
set upsized 0
if {$worst_setup < 0 || $worst_hold < 0 || [llength $slow_leaves]} {
    global_route -start_incremental

    # upsize the slow leaf drivers
    set sizes [lmap size {4 5 6f 8 10 12 16f 24} {string cat BUFx $size _ASAP7_75t_L}]
    foreach name $slow_leaves {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        set pins [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < 0} {
            puts "eco: WARNING [$inst getName] ([[$inst getMaster] getName]) is not a clock buffer and is left as it is"
            continue
        }
        set start [lindex $sizes $index]
        while 1 {
            set slew [typical_slew $pins]
            if {$slew <= $clock_slew_aim || $index == [llength $sizes] - 1} {
                break
            }
            incr index
            replace_cell $name [lindex $sizes $index]
        }
        puts [format "eco: %s from %s to %s, %.1f ps at TT on the routed wires" $name $start [lindex $sizes $index] \
            $slew]
        if {$slew > $clock_slew_aim} {
            puts "eco: WARNING $name stays over $clock_slew_aim ps at its largest size"
        }
        if {[lindex $sizes $index] ne $start} {
            incr upsized
        }
    }
    set figures [timing_summary "after leaf upsizing"]
    set worst_setup [expr {min([lindex $figures 0], [lindex $figures 2])}]
    set worst_hold [expr {min([lindex $figures 1], [lindex $figures 3])}]

    if {$worst_setup < 0} {
        repair_timing -setup -skip_pin_swap -repair_tns 100
    }
    if {$worst_hold < 0} {
        unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
        repair_timing -hold -hold_margin 8 -max_buffer_percent 5
    }

    # list the hold endpoints left under the repair's margin
    file delete $out/hold_under_margin.rpt
    foreach corner {ss ff tt} {
        report_checks -path_delay min -corner $corner -slack_max 8 -group_path_count 40 -format end \
            >> $out/hold_under_margin.rpt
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
            if {$changed <= 10} {
                puts "eco: changed [$inst getName] ([[$inst getMaster] getName], [$inst getPlacementStatus])"
            }
        }
    }
    puts "eco: $changed cells added, moved or resized"
    global_route -end_incremental

    # reroute the touched nets
    # Only nets with a pin on a new, moved or resized cell lose their wires. The router can still stop on an untouched
    # net next to a new cell: DRT-1231 when a flop pin lost its access point beside a new buffer, DRT-0206 when a port
    # net cannot be reconnected to its old wire. Those nets named in the messages lose their wires too, and the route
    # runs again. The trunk nets keep their wires unless a pin of theirs moved, so that the trunk routing of the
    # detailed-route stage stands.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq \
                [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $touched] touched nets, $rerouted wires removed"
    set attempt 0
    while 1 {
        incr attempt
        set log $out/eco_route_$attempt.log
        # tee takes the command as one word and substitutes nothing in it, so the paths are put in here.
        set failed [catch {tee -file $log "detailed_route -output_drc $out/eco_violations.rpt -or_seed 1 -verbose 1"} \
            error]
        if {!$failed} {
            break
        }
        # DRT-1231 names a pin (instance/terminal or PIN/port); the connectivity check ahead of DRT-0206 names nets.
        set handle [open $log]
        set messages [read $handle]
        close $handle
        set blamed {}
        foreach line [split $messages \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                if {[string match PIN/* $pin]} {
                    set bterm [$block findBTerm [string range $pin 4 end]]
                    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                        lappend blamed [[$bterm getNet] getName]
                    }
                } else {
                    set split [string last / $pin]
                    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                    if {$inst ne "NULL"} {
                        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
                        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                            lappend blamed [[$iterm getNet] getName]
                        }
                    }
                }
            } elseif {[regexp {DRT-\d+\].*\m[Nn]et (\S+)} $line -> name]} {
                lappend blamed [string trimright $name ".,:"]
            }
        }
        if {$attempt >= 4 || ![llength $blamed]} {
            error "eco: detailed route failed on attempt $attempt: $error"
        }
        foreach name [lsort -unique $blamed] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        puts "eco: attempt $attempt stopped on [llength [lsort -unique $blamed]] nets; their wires removed, routing again"
    }
    set handle [open $out/eco_violations.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "eco: $markers violations left by the router after $attempt attempts, $rerouted nets rerouted"
} else {
    puts "eco: no violation at either corner, nothing to repair"
}

# write the summary
# Timing after the ECO is read from the final stage's extraction, since the touched nets' wires are new.
set handle [open $out/eco.rpt w]
foreach name {ss_setup ss_hold ff_setup ff_hold} value $before {
    puts $handle [format "routed_%s_wns_ps %.1f" $name $value]
}
puts $handle "changed_cells $changed"
puts $handle "router_violations $markers"
puts $handle "rerouted_nets [expr {[info exists rerouted] ? $rerouted : 0}]"
puts $handle "upsized_leaf_drivers $upsized"
foreach corner {TT SS} {
    puts $handle [format "clock_slew_routed_%s_ps %.1f" [string tolower $corner] [dict get $slew_before worst_$corner]]
    puts $handle [format "clock_pins_over_aim_routed_%s %d" [string tolower $corner] [dict get $slew_before over_$corner]]
}
close $handle

save_checkpoint eco

# Return the rule check's trunk pieces of a database as {count nets}.
proc trunk_pieces {database log} {
    global rules
    catch {exec openroad -exit -no_init -python $::env(FLOW_CHECKS)/check_rules.py $database \
        --rules $rules/rules.json --show 100000 > $log 2>@ stderr}
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^rule 1: count (\d+) } $text -> count]} {
        error "eco: no rule 1 count in $log"
    }
    set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^rule 1:   (\S+): } $text] {set name}]]
    return [list $count $nets]
}

# reroute the trunk nets that still reach below M6
# Each runs alone under its own windows and a keep-out that leaves every other wire open. The result is kept only if
# it has fewer pieces and no router violation.
set ::env(FLOW_CHECKS) [file normalize [file join [file dirname [info script]] .. .. scripts]]
lassign [trunk_pieces $out/eco.odb $out/rules_eco.log] pieces trunk_nets
puts "eco: rule 1 counts $pieces pieces of trunk wiring below M6 on [llength $trunk_nets] nets"
set pieces_after $pieces
if {$pieces > 0} {
    set handle [open $out/trunk_reroute.txt w]
    puts $handle [join $trunk_nets \n]
    close $handle
    file copy -force $::env(FLOW_GUIDES) $out/guides.txt
    exec env FLOW_IN=$out/eco.odb openroad -exit -no_init [file join [file dirname [info script]] eco_trunk.tcl] \
        > $out/eco_trunk.log 2>@ stderr
    lassign [trunk_pieces $out/eco_trunk.odb $out/rules_eco_trunk.log] pieces_after
    set handle [open $out/eco_trunk.rpt]
    set markers [lindex [regexp -inline -line {^trunk_reroute_violations (\d+)} [read $handle]] 1]
    close $handle
    puts "eco: rule 1 counts $pieces_after pieces after the reroute, with $markers router violations"
    if {$pieces_after < $pieces && $markers == 0} {
        file copy -force $out/eco_trunk.odb $out/eco.odb
        puts "eco: the rerouted trunks are kept"
    } else {
        set pieces_after $pieces
        puts "eco: the rerouted trunks are dropped"
    }
}
set handle [open $out/eco.rpt a]
puts $handle "trunk_pieces_routed $pieces"
puts $handle "trunk_pieces_repaired $pieces_after"
close $handle

# measure the clock-pin slew again on the new wires
exec env FLOW_IN=$out/eco.odb FLOW_SPEF=$out/eco.spef openroad -no_init -exit \
    [file join [file dirname [info script]] extract.tcl] > $out/extract_eco.log 2>@ stderr
set slew_after [measure_clock_slew $out/eco.odb $out/eco.spef repaired]
set handle [open $out/eco.rpt a]
foreach corner {TT SS} {
    puts $handle [format "clock_slew_repaired_%s_ps %.1f" [string tolower $corner] [dict get $slew_after worst_$corner]]
    puts $handle [format "clock_pins_over_aim_repaired_%s %d" [string tolower $corner] [dict get $slew_after over_$corner]]
}
close $handle
