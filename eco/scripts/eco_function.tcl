# Grouse-CRR functional ECO on the release 1.1 database

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
set_thread_count $::env(FLOW_THREADS)
package require json

# hold the untouched wires
# The detailed router leaves a net whose wires are FIXED as it is, so the held nets' wires are FIXED for this stage's
# route and ROUTED again in the database it writes. The held nets are every clock trunk net (DR-18: the clock tree is
# not changed) and, with ECO_HOLD_LIST (make eco-hold), every other routed net whose M1 and M2 wires cross no new
# cell. With the trunks alone held, the router also rerouted some 830 untouched nets beside the new cells (4,005
# rerouted nets against the goal of 3,942); holding every routed net FIXED stalled at 390 markers after seven passes
# (run R10). Without any held net, the route with the repair's edits ripped up two trunk nets near new cells and left
# 12 pieces below M6 (rule 1), which the trunk reroute did not clear (run R9).
exec openroad -exit -no_init -python [file join [file dirname [info script]] trunk_nets.py] $::env(FLOW_IN) \
    --checks $::env(FLOW_CHECKS) --out $out/trunk_nets.txt >@ stdout 2>@ stderr
if {[info exists ::env(ECO_HOLD_LIST)] && $::env(ECO_HOLD_LIST) ne ""} {
    set hold_list $::env(ECO_HOLD_LIST)
} else {
    set hold_list $out/trunk_nets.txt
}
exec openroad -exit -no_init -python [file join [file dirname [info script]] wire_type.py] $::env(FLOW_IN) \
    --nets $hold_list --type FIXED --out $out/start.odb --list $out/held_nets.txt >@ stdout 2>@ stderr
load_checkpoint $out/start.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $rules/clock_layers.tcl
source $rules/padding.tcl
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# Return an instance of the start database by its name in the synthesized netlist.
proc start_instance {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

# snapshot the start placement
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start] instances in the start database"

# track the changes for the incremental global route
global_route -start_incremental

# read the cones
set handle [open $::env(ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle

# find the cones' inputs in the start database
# Each boundary net of the new netlist is driven by a register, a clock gate or a macro pin that keeps its name.
set nets [dict create]
set constants [dict create]
dict for {key entry} [dict get $cones boundary] {
    switch [dict get $entry kind] {
        pin {
            set iterm [[start_instance [dict get $entry instance]] findITerm [dict get $entry pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: [dict get $entry instance]/[dict get $entry pin] has no net in the start database"
            }
            dict set nets $key [$iterm getNet]
        }
        port {
            set name [dict get $entry port]
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm "$name\[[dict get $entry index]\]"]
            }
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: port $name has no net in the start database"
            }

            # Follow the port's input and hold buffers to its first fanout, where its other loads sit, so that the
            # port keeps its one load.
            set net [$bterm getNet]
            while 1 {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] != 1} {
                    break
                }
                set buffer [[lindex $loads 0] getInst]
                if {![string match {BUF*} [[$buffer getMaster] getName]] && ![string match {HB*} [[$buffer getMaster] getName]]} {
                    break
                }
                set net [[$buffer findITerm Y] getNet]
            }
            puts "eco: port $name joins the cone at net [$net getName]"
            dict set nets $key $net
        }
        constant {
            dict set constants $key [dict get $entry value]
        }
        default {
            error "eco: boundary kind [dict get $entry kind] is not handled"
        }
    }
}
puts "eco: [dict size $nets] cone inputs found in the start database"

# copy the cone cells
set index 0
set added {}
foreach cell [dict get $cones cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell type]"
    }
    set inst [odb::dbInst_create $block $master eco_cell_$index]
    incr index
    lappend added $inst
    foreach pin [dict get $cell outputs] {
        set key [dict get $cell connections $pin]
        dict set nets $key [odb::dbNet_create $block eco_net_[string trimleft $key n]]
    }
    dict set cell inst $inst
    lappend copied $cell
}

# connect them
# A constant input gets a tie cell of its own, placed beside its load.
set ties 0
set tie_masters [dict create 1 TIEHIx1_ASAP7_75t_L 0 TIELOx1_ASAP7_75t_L]
proc tie_net {value} {
    global block db ties tie_masters added
    set inst [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $value]] eco_tie_$ties]
    set net [odb::dbNet_create $block eco_tie_net_$ties]
    incr ties
    lappend added $inst
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}
foreach cell $copied {
    set inst [dict get $cell inst]
    dict for {pin key} [dict get $cell connections] {
        if {[dict exists $nets $key]} {
            set net [dict get $nets $key]
        } elseif {[dict exists $constants $key]} {
            set net [tie_net [dict get $constants $key]]
        } else {
            error "eco: net $key of [dict get $cell name] is neither in the cone nor on its boundary"
        }
        [$inst findITerm $pin] connect $net
    }
}

# move the changed registers' D pins to the new cones
set old_nets {}
foreach register [dict get $cones registers] {
    set iterm [[start_instance [dict get $register instance]] findITerm D]
    set key [dict get $register net]
    if {[dict exists $constants $key]} {
        set net [tie_net [dict get $constants $key]]
    } else {
        set net [dict get $nets $key]
    }
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [llength $copied] cells copied, $ties tie cells added, [llength $old_nets] register inputs moved"

# remove the gates that drive nothing now
# Starting from the registers' old inputs, a combinational cell goes when none of its outputs has a load, and its
# inputs are looked at in turn. Registers, macros and clock cells stay.
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
# Nets are held by name, since one can be reached twice and is destroyed the first time.
set removed {}
set lost [lsort -unique [lmap net $old_nets {$net getName}]]
set work $lost
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    set outputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    lappend work {*}$inputs
    lappend lost {*}$inputs
}
puts "eco: [llength $removed] dead cells removed"
set handle [open $out/removed_cells.txt w]
foreach entry $removed {
    puts $handle [join $entry " "]
}
close $handle
global_connect
save_checkpoint insert

# place each new cell at the mean of its connections
# Pins on start cells hold still. New cells start where their placed neighbours are and move to the mean of all
# their neighbours, twenty times over, so that each cone spreads between its registers.
set position [dict create]
set neighbours [dict create]
foreach inst $added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
    }
    dict set neighbours $inst [lsort -unique $list]
}
proc fixed_point {inst} {
    global start
    if {![dict exists $start [$inst getName]]} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach inst $added {
        set xs {}
        set ys {}
        foreach other [dict get $neighbours $inst] {
            set point [fixed_point $other]
            if {![llength $point] && [dict exists $position $other]} {
                set point [dict get $position $other]
            }
            if {[llength $point]} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set next $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        } elseif {[dict exists $position $inst]} {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}
foreach inst $added {
    if {![dict exists $position $inst]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legalize the new cells with every start cell locked
# The fill comes out first and goes back in at the final stage.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# One free site on each side of every new cell. With new cells abutting release 1.1's cells, the trial's route stopped
# on a scan-enable pin without an access point (DRT-1231), although no new cell stood within 4 um of that flop, and
# then stalled rerouting its 62-pin net; with the sites free it did not stop (run R9). The router chooses access
# patterns for each row of abutting cells, which new cells would join; that this is the cause is not proven.
set_placement_padding -instances [lmap inst $added {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
        puts "eco: WARNING start cell $name moved or changed"
    }
}
puts "eco: [llength $added] new cells placed, $moved start cells moved"
save_checkpoint place
# make eco-hold stops here: it reads which nets' wires cross the placed new cells
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY) eq "1"} {
    puts "eco: placement only, [llength $added] new cells"
    exit
}

# apply the timing repair's edits
# The repair is found on this stage's first run (the trial, without edits), routed and extracted, and written as a
# list of edits to the same placed cones (eco/scripts/eco_repair.tcl). This run applies them before its one route, so
# the database is routed once. A second route after the repair, on the routed cones, stopped on an untouched
# scan-enable pin without an access point (DRT-1231) whatever the repair's placement, and rerouting that net left 170
# markers (run R8). The copy and its placement are the same in both runs, and an edit that names a missing cell or
# net stops the stage.
set edited {}
proc edit_find {kind name} {
    global block
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
        error "eco: the repair's edits name $kind $name, which this run does not have"
    }
    return $object
}
proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the repair's net $name is already in the database"
    }
    odb::dbNet_create $block $name
}
proc eco_cell {name master x y} {
    global block db added edited
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the repair's cell $name is already in the database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend edited $inst
}
proc eco_master {name master} {
    global db edited
    set inst [edit_find cell $name]
    if {![$inst swapMaster [$db findMaster $master]]} {
        error "eco: $name could not take $master"
    }
    lappend edited $inst
}
set edit_nets {}
proc eco_connect {inst pin net} {
    global edit_nets
    set iterm [[edit_find cell $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend edit_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [edit_find net $net]
    lappend edit_nets $net
}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
    set edited [lsort -unique $edited]
    puts "eco: [llength $edited] cells added or resized by the repair's edits"

    # legalize them with every other cell locked
    # Only the edited cells move, with two free sites on each side, so that none abuts a placed cell.
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [lmap inst $edited {sta::find_instance [$inst getName]}] -left 2 -right 2
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [dict get $start $name] ne \
                [list [$inst getLocation] [[$inst getMaster] getName]]} {
            error "eco: start cell $name moved or changed by the repair's edits"
        }
    }
    save_checkpoint repaired
}
global_route -end_incremental -verbose

# route the touched nets
# They are the nets of every new cell (the repair's too), the nets that lost a load, whose old wires still reach it,
# and the nets whose pins the repair's edits moved. The trunk nets keep their wires.
set touched [dict create]
foreach name [lsort -unique [concat $lost $edit_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
lassign [route_touched [dict values $touched] function] attempts rerouted violations routed
if {$routed eq ""} {
    save_checkpoint route
} else {
    file copy -force $routed $out/route.odb
    puts "stage: wrote $out/route.odb, the routed database of the last route attempt"
}
# a held net that the dead-gate sweep removed has nothing to set back
set held_in [open $out/held_nets.txt]
set present [open $out/held_present.txt w]
set gone 0
foreach name [split [read $held_in] "\n"] {
    if {$name eq ""} {
        continue
    }
    if {[$block findNet $name] eq "NULL"} {
        incr gone
        continue
    }
    puts $present $name
}
close $held_in
close $present
puts "eco: $gone held nets were removed with their dead gates"
exec openroad -exit -no_init -python [file join [file dirname [info script]] wire_type.py] $out/route.odb \
    --nets $out/held_present.txt --type ROUTED --out $out/route.odb >@ stdout 2>@ stderr

# repair the trunk nets with pieces below M6
lassign [repair_trunks $out/route.odb] pieces pieces_after

# write the summary
set handle [open $out/eco_function.rpt w]
puts $handle "cells_copied [llength $copied]"
puts $handle "tie_cells_added $ties"
puts $handle "cells_removed [llength $removed]"
puts $handle "start_cells_moved $moved"
puts $handle "register_inputs_moved [llength $old_nets]"
puts $handle "repair_cells_edited [llength $edited]"
puts $handle "nets_touched [dict size $touched]"
puts $handle "nets_rerouted $rerouted"
puts $handle "route_attempts $attempts"
puts $handle "router_violations $violations"
puts $handle "trunk_pieces_routed $pieces"
puts $handle "trunk_pieces_repaired $pieces_after"
close $handle
