# Grouse-CRR clock tree

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

# read the slow and fast views
# The SRAMs have one typical view, which stands in at both corners under the SDC's 10% derate.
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

# read the constraints and the rule settings
read_constraints $::env(FLOW_SDC)
source $kit/openroad/setRC.tcl
source $rules/clock_layers.tcl
source $rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# The platform estimates clock wire at 51 ohm/um. Trunks route on M6 and M7 at about 12 ohm/um, and only trunk nets
# take the clock wire setting, so estimate them on M6.
set_wire_rc -clock -layer M6

# Follow a clock net up to its port. Return an empty string behind a clock gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return 1 if a net clocks a flop or a macro directly.
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDF* [$master getName]])} {
            return 1
        }
    }
    return 0
}

# take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well ahead of the flops. They are hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree"

# build the tree from LVT buffers
# No dummy loads: the builder hangs an inverter with a floating output on a leaf to even its load, and such a leaf,
# which clocks only flops, then reads as a trunk net with a buffer below it (95% of run R3's rule 1 pieces). The leaf
# balancing below evens the leaves instead.
# Each leaf spans at most 20 um, the bound that the specification derives from the leaf wire's resistance and
# capacitance (Clock tree, Leaf span): run R3's one slew miss was a 48 by 34 um leaf of 7 flops. The size of 20 sinks
# is the one that the builder's own search chose for most trees in run R3; given a diameter alone, it took 30.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 -balance_levels \
    -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# keep every leaf on one side of each SRAM
# The tree builder places a branch buffer where its subtree's branches meet, and a branch with only a few flops becomes
# a leaf whose buffer can sit on the far side of an SRAM from them. Run R6's worst leaf was routed 64 um around an
# SRAM on M2 to M4 where the placement estimate drew 35 um straight across it, and read 83.9 ps at SS against an
# estimate of 50.9 ps; no buffer size brought it under 57 ps at TT. A flop that lies across an SRAM from its leaf
# buffer is therefore moved to the nearest leaf of the same clock on its own side, and a leaf buffer with all its flops
# across is moved to them. The trunk nets above cross the SRAMs on M6 and M7.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Return 1 if both L-shaped paths between two points pass over an SRAM.
proc across_sram {from to} {
    global sram_boxes
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $sram_boxes {
        lassign $box left bottom right top
        set blocked 0
        foreach path [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]] {
            lassign $path ax ay bx by cx cy
            foreach {sx sy ex ey} [list $ax $ay $bx $by $bx $by $cx $cy] {
                if {max($sx, $ex) > $left && min($sx, $ex) < $right && max($sy, $ey) > $bottom && min($sy, $ey) < $top} {
                    incr blocked
                    break
                }
            }
        }
        if {$blocked == 2} {
            return 1
        }
    }
    return 0
}

# Return the clock gate or port above a clock buffer's net.
proc tree_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Return the pin center of an instance terminal.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the buffered leaves with their flops
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_leaf $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_nets [list $net [tree_source $net]]
    }
}

# move a leaf buffer whose flops all lie across an SRAM
set moved_buffers 0
foreach entry $leaf_nets {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    set origin [pin_point $driver]
    set flops {}
    set across 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [pin_point $iterm]
            incr across [across_sram $origin [lindex $flops end]]
        }
    }
    if {![llength $flops] || $across < [llength $flops]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $flops {lindex $point 0}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $flops {lindex $point 1}]] / [llength $flops]}]
    [$driver getInst] setLocation $x $y
    incr moved_buffers
}

# hand each flop still across an SRAM to the nearest leaf of its clock on its own side
set moved_across 0
set left_across 0
foreach entry $leaf_nets {
    lassign $entry net source
    set origin [pin_point [$net getFirstOutput]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set point [pin_point $iterm]
        if {![across_sram $origin $point]} {
            continue
        }
        set best ""
        foreach other $leaf_nets {
            lassign $other other_net other_source
            if {$other_net eq $net || $other_source ne $source} {
                continue
            }
            set feed [pin_point [$other_net getFirstOutput]]
            if {[across_sram $feed $point]} {
                continue
            }
            set distance [expr {abs([lindex $feed 0] - [lindex $point 0]) + abs([lindex $feed 1] - [lindex $point 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other_net]
            }
        }
        if {$best eq ""} {
            incr left_across
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr moved_across
    }
}
puts "cts: $moved_buffers leaf buffers moved to their flops across an SRAM, $moved_across flops moved to a leaf on\
    their side, $left_across flops left across an SRAM from their leaf buffer"

# give each SRAM a leaf buffer of its own
# A leaf net of the register tree ends 20 to 50 um from the SRAM clock pins, and hanging the pins on it clocked them
# about 100 ps after the flops. Drive them instead from a buffer at the pins, fed by the net that feeds the nearest
# leaf buffer, so that they see one leaf stage like the flops.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![is_leaf $output]} {
        continue
    }
    set root [ungated_root $output]
    if {$root ne ""} {
        lappend leaves [list $inst $root]
    }
}
set macro_pins [dict create]
set macro_roots [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_roots [[$iterm getInst] getName] $root
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name pins} $macro_pins {
    set root [dict get $macro_roots $name]
    set box [[lindex $pins 0] getBBox]
    set best ""
    foreach leaf $leaves {
        lassign $leaf buffer leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer of $root for $name"
    }
    set feed [[[lindex $best 1] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts [format "cts: %s clocked by sram_clock_buffer_%d from %s, %.1f um from its leaf buffer" $name $index \
        [$feed getName] [ord::dbu_to_microns [lindex $best 0]]]
    incr index
}
estimate_parasitics -placement
repair_clock_nets

# Return the latest arrival of the rising clock edge at a pin, in ps.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Measure the clock nets that drive flops or SRAMs only. Return a dict of net name to
# {clock mean driver is_macro slew}, with each clock's mean over all its flops under the clock's name.
# Slew is read with the wire of the leaf layers (M3), since leaves route on M2 to M5 at 36 to 46 ohm/um, and arrival
# with the trunk's M6 wire, which the insertion delay follows.
proc measure_leaves {} {
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set slews [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin ne ""} {
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
        }
        dict set slews [$net getName] $slew
    }
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set leaves [dict create]
    set sums [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set times {}
        set clock ""
        set is_macro 0
        set pure 1
        set slew 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![$master isBlock] && ![string match SDF* [$master getName]]} {
                if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                    set pure 0
                }
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [set time [clock_arrival $pin]] eq ""} {
                continue
            }
            if {$clock eq ""} {
                set clock [get_name [lindex [get_property $pin clocks] 0]]
            }
            lappend times $time
            if {[$master isBlock]} {
                set is_macro 1
            } else {
                dict lappend sums $clock $time
                set slew [dict get $slews [$net getName]]
            }
        }
        if {[llength $times] && $driver ne "" && $pure} {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set leaves [$net getName] [list $clock $mean $driver $is_macro $slew]
        }
    }
    dict for {clock times} $sums {
        dict set leaves $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $leaves
}

# move flops off the upper levels
# The tree builder hangs a few flops directly on a net that also feeds leaf buffers, which clocks them a buffer early.
# Move each to the nearest leaf buffer on the same net.
set moved_flops 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $iterm
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL" &&
                [is_leaf [[$inst findITerm Y] getNet]]} {
            lappend children $inst
        }
    }
    if {![llength $flops] || ![llength $children]} {
        continue
    }
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach child $children {
            lassign [$child getLocation] cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $child]
            }
        }
        $iterm disconnect
        $iterm connect [[[lindex $best 1] findITerm Y] getNet]
        incr moved_flops
    }
}
puts "cts: $moved_flops flops moved from upper tree levels to leaf nets"

# balance the leaves
# The tree builder balances the gated branches against the free ones in steps of a whole buffer, which left them 30 ps
# either side of the mean. Delay each early leaf towards its clock's mean by a smaller leaf buffer, or by a buffer at
# its input where no size is slow enough. Upsizing a late leaf only loads its trunk, so late flops are left to the
# rising mean, except the SRAM buffers, whose 25 fF pins take the larger sizes.
# A leaf whose flops see more than 60 ps of slew at SS is upsized instead and never made smaller again, because a few
# leaves span 80 um and a small buffer there broke the 60 ps limit on clock pins at the typical corner.
set slew_limit 60.0
set slew_bound [dict create]
set sizes [lmap size {4 5 6f 8 10 12 16f 24} {string cat BUFx $size _ASAP7_75t_L}]
set macro_sizes [lmap size {12 16f 24} {string cat BUFx $size _ASAP7_75t_L}]
set tolerance 6.0
set delay_buffers 0
set resized 0
set delayed_leaves [dict create]
# The balancing ends when a round changes nothing: every leaf is then within the tolerance, late (left to the mean),
# at the slew bound, or at the end of its size list. The round cap only stops a loop that keeps changing; the worst
# early and late leaves and the rounds taken go to the report.
set max_rounds 30
set leaf_rounds 0
for {set round 0} {$round < $max_rounds} {incr round} {
    set leaves [measure_leaves]
    set worst 0.0
    set worst_early 0.0
    set worst_late 0.0
    set worst_slew 0.0
    set actions 0
    incr leaf_rounds
    dict for {name entry} $leaves {
        if {[llength $entry] != 5} {
            continue
        }
        lassign $entry clock mean driver is_macro slew
        set offset [expr {$mean - [dict get $leaves $clock]}]
        set worst [expr {max($worst, abs($offset))}]
        if {$offset < 0} {
            set worst_early [expr {max($worst_early, -$offset)}]
        } else {
            set worst_late [expr {max($worst_late, $offset)}]
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
        set index [lsearch $sizes [[$driver getMaster] getName]]
        if {!$is_macro && $slew > $slew_limit && $index >= 0 && $index < [llength $sizes] - 1} {
            replace_cell [$driver getName] [lindex $sizes [expr {$index + 1}]]
            dict set slew_bound $name 1
            incr resized
            incr actions
            continue
        }
        if {abs($offset) <= $tolerance} {
            continue
        }
        if {$offset > 0 && $is_macro} {
            set macro_index [lsearch $macro_sizes [[$driver getMaster] getName]]
            if {$macro_index >= 0 && $macro_index < [llength $macro_sizes] - 1} {
                replace_cell [$driver getName] [lindex $macro_sizes [expr {$macro_index + 1}]]
                incr resized
                incr actions
            }
        } elseif {$offset < 0 && $index > 0 && ![dict exists $slew_bound $name] &&
                ($offset > -20.0 || [dict exists $delayed_leaves $name])} {
            set steps [expr {int(ceil(-$offset / 5.0))}]
            replace_cell [$driver getName] [lindex $sizes [expr {max($index - $steps, 0)}]]
            incr resized
            incr actions
        } elseif {$offset < 0 && ![dict exists $delayed_leaves $name]} {
            # Delay a buffered leaf at its input, and a leaf that a clock gate drives at its output.
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$delay_buffers]
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block clock_delayed_$delay_buffers]
            $delayed setSigType CLOCK
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set feed [$input getNet]
                $input disconnect
                [$buffer findITerm A] connect $feed
                $input connect $delayed
            } else {
                set leaf [$block findNet $name]
                foreach iterm [$leaf getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $delayed
                    }
                }
                [$buffer findITerm A] connect $leaf
                set name clock_delayed_$delay_buffers
            }
            [$buffer findITerm Y] connect $delayed
            dict set delayed_leaves $name 1
            incr delay_buffers
            incr actions
        }
    }
    puts [format "cts: leaf round %d, core_clk mean %.1f ps, worst leaf %.1f ps early and %.1f ps late, worst leaf\
 slew %.1f ps at SS, %d changes" $round [dict get $leaves core_clk] $worst_early $worst_late $worst_slew $actions]
    if {$actions == 0} {
        break
    }
}
set leaf_converged [expr {$actions == 0}]
if {!$leaf_converged} {
    puts "cts: WARNING leaf balancing still changing after $max_rounds rounds"
}
puts "cts: $resized leaf buffers resized, $delay_buffers delay buffers at early leaves"

# balance the two roots
# CTS builds each clock alone. Delay the root of the shorter tree with buffers at its port until the mean insertions
# agree within the step of one buffer, because crossings between the domains are timed in one core period.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set root_buffers 0
for {set step 0} {$step < 16} {incr step} {
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival core_clk ss]
    set host_mean [mean_clock_arrival host_clk ss]
    set gap [expr {$core_mean - $host_mean}]
    puts [format "cts: mean insertion at SS core_clk %.1f ps, host_clk %.1f ps" $core_mean $host_mean]
    if {abs($gap) <= 12.0} {
        break
    }
    set port [expr {$gap > 0 ? "host_clk" : "core_clk"}]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 2000}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ${port}_delay_$step -net_name ${port}_delayed_$step
    incr root_buffers
}
puts "cts: $root_buffers delay buffers at the clock roots"
detailed_placement

# time the ports against the built tree
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, SS WNS %.1f ps, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]

# repair setup and hold at both corners
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# Free scan_en for hold repair, so that the chains' QN to SI paths are repaired as they will be timed in the shift mode.
# Those paths have no logic, and with BUFx2 alone the repair hit its buffer limit at 9,904 cells, so the HB delay
# cells that the platform bars are allowed here.
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_supplies

# give the trunk nets double spacing on M6 and M7
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set mixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    if {[is_leaf $net]} {
        foreach iterm [$net getITerms] {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                incr mixed
                break
            }
        }
        continue
    }
    $net setNonDefaultRule $trunk_rule
    incr trunks
}
puts "cts: $trunks trunk nets on clock_trunk, $mixed leaf nets that also feed a clock gate"

# report timing at both corners
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing.rpt
report_clock_skew -setup -digits 1 >> $out/timing.rpt
report_clock_skew -hold -digits 1 >> $out/timing.rpt
set summary [open $out/cts.rpt w]
foreach corner {ss ff} {
    set wns [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $summary [format "%s_wns_ps %.1f" $corner $wns]
    puts $summary [format "%s_tns_ps %.1f" $corner $tns]
    puts $summary [format "%s_hold_wns_ps %.1f" $corner $hold]
    puts [format "cts: %s WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] $wns $tns $hold]
}

# record the mean insertion of each tree
foreach clock {core_clk host_clk} {
    foreach corner {ss ff} {
        puts $summary [format "%s_%s_insertion_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $summary "root_delay_buffers $root_buffers"
puts $summary "leaf_rounds $leaf_rounds"
puts $summary "leaf_converged $leaf_converged"
puts $summary [format "leaf_worst_early_ps %.1f" $worst_early]
puts $summary [format "leaf_worst_late_ps %.1f" $worst_late]
puts $summary [format "leaf_worst_slew_ss_ps %.1f" $worst_slew]
puts $summary "trunk_nets $trunks"
puts $summary "mixed_leaf_nets $mixed"
puts $summary "leaf_buffers_moved_across_sram $moved_buffers"
puts $summary "flops_moved_across_sram $moved_across"
puts $summary "flops_left_across_sram $left_across"
close $summary

save_checkpoint cts
