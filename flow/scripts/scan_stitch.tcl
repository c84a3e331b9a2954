# Grouse-CRR scan stitching

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set chain_ports 16
set chain_limit 800

# Follow a clock net up through buffers and clock gates to its port.
proc root_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            error "scan_stitch: no clock input on [$inst getName]"
        }
        set net [$input getNet]
    }
    error "scan_stitch: clock of [$net getName] not traced"
}

# Return the location of an instance's pin, or of the instance.
proc pin_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in rows, alternating direction from row to row.
proc serpentine {flops upward} {
    set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set keyed {}
    foreach entry $flops {
        lassign $entry name x y
        set row [expr {$y / $row_height}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set key [expr {($row % 2 == 0) ? $x : -$x}]
        lappend keyed [list $row $key $name]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# group the scan flops by clock domain
set domains [dict create]
set clock_cache [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $clock_cache $key]} {
        dict set clock_cache $key [root_clock $clock_net]
    }
    lassign [pin_location $inst] x y
    dict lappend domains [dict get $clock_cache $key] [list [$inst getName] $x $y]
}
set total 0
dict for {clock flops} $domains {
    incr total [llength $flops]
    puts "scan_stitch: $clock has [llength $flops] scan flops"
}
foreach clock [dict keys $domains] {
    if {$clock ni {core_clk host_clk}} {
        error "scan_stitch: scan flops on unexpected clock $clock"
    }
}

# share the ports between the domains by flop count
set host_flops [llength [dict get $domains host_clk]]
set host_chains [expr {max(1, round(double($chain_ports) * $host_flops / $total))}]
set chain_count [dict create host_clk $host_chains core_clk [expr {$chain_ports - $host_chains}]]

# cut each domain into strips of equal count, each strip one chain
# A chain runs up the west half of its strip and down the east half, so both of its ends lie at the south edge, next
# to the scan ports.
set chains {}
dict for {clock flops} $domains {
    set count [dict get $chain_count $clock]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$size > $chain_limit} {
        error "scan_stitch: $clock needs chains of $size flops, above $chain_limit"
    }
    set by_x [lsort -integer -index 1 $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * [llength $flops] / $count}] \
                       [expr {($chain + 1) * [llength $flops] / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                       [serpentine [lrange $strip $half end] 0]]
        set centre [lindex [lindex $strip $half] 1]
        lappend chains [list $centre $clock $order]
    }
}

# give the chains to the ports from west to east
set port_order {}
for {set index 0} {$index < $chain_ports} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        error "scan_stitch: no scan port pair $index"
    }
    lappend port_order [list $index [lindex [pin_location $bterm] 0]]
}
set port_order [lsort -integer -index 1 $port_order]
set chains [lsort -integer -index 0 $chains]

# Buffer a scan port, and return the net on the block side.
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch each chain
set stitched 0
set removed 0
set handle [open $out/chains.txt w]
puts $handle "# Generated by flow/scripts/scan_stitch.tcl from the placed database. Do not edit."
puts $handle "# chain INDEX CLOCK FLOPS, then the flops from scan_in to scan_out. Each flop inverts (SDFH has only QN)."
foreach chain $chains port $port_order {
    lassign $chain centre clock order
    set index [lindex $port 0]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # buffer scan_in into the first flop
    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]] != 0} {
        error "scan_stitch: scan_in\[$index\] already has loads"
    }
    set buffer [port_buffer $in_port scan_in_buffer_$index]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain${index}_in]
    [$buffer findITerm Y] connect $previous

    # link each SI to the QN of the flop before it
    foreach name $order {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # replace the tie-low on scan_out by the last flop
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIELO* $driver_master]} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block scan_chain${index}_out]
        $out_port connect $out_net
        set buffer [port_buffer $out_port scan_out_buffer_$index]
        [$buffer findITerm Y] connect $out_net
        set buffer_input [$buffer findITerm A]
    } elseif {[string match BUF* $driver_master]} {
        set buffer_input [$driver_inst findITerm A]
    } else {
        error "scan_stitch: scan_out\[$index\] is driven by $driver_master"
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    # remove a tie cell that drives nothing now
    if {$tie_net ne "NULL" && [$tie_net getName] ne [$previous getName]} {
        set loads 0
        set tie ""
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                incr removed
            }
            odb::dbNet_destroy $tie_net
        }
    }

    puts $handle "chain $index $clock [llength $order]"
    foreach name $order {
        puts $handle $name
    }
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    incr stitched [llength $order]
}
close $handle
if {$stitched != $total} {
    error "scan_stitch: stitched $stitched of $total flops"
}
puts "scan_stitch: $stitched flops in $chain_ports chains, $removed tie cells removed"

# repair the new port nets and legalize the port buffers
# scan_en is held by case analysis in the functional SDC, and repair_design leaves a constant net alone. Free it here,
# so that its 11,000 loads get a buffer tree for the shift mode.
global_connect
read_constraints $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source $kit/openroad/setRC.tcl
source $rules/signal_layers.tcl
source $rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# buffer the ports
# A port that meets logic directly sees the board's load and drive at every gate it reaches.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_supplies

save_checkpoint stitch
