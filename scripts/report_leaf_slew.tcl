# Leaf slew, tree-stage estimate against routed extraction

set db_file $::env(LEAF_DB)
set spef_file $::env(LEAF_SPEF)
set kit $::env(LEAF_KIT)
set report_file $::env(LEAF_REPORT)
suppress_message STA 1212
foreach path [list $db_file $spef_file $kit/openroad/setRC.tcl] {
    if {![file readable $path]} {
        puts "report_leaf_slew: ERROR can't read $path"
        exit 2
    }
}

# read the slow corner as the tree stage does
foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_SS_*.lib $kit/lib/fake*.lib]] {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
source $kit/openroad/setRC.tcl
set block [ord::get_db_block]

# list the leaf nets with their flops
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $sinks] && $driver ne ""} {
        lappend leaves [list $net $driver $sinks]
    }
}
puts "report_leaf_slew: [llength $leaves] leaf nets"

# Return the worst slew over a list of pins, in ps.
proc worst_slew {pins} {
    set worst 0.0
    foreach name $pins {
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    return $worst
}

# Return the driver's input pin name, or an empty string for a clock gate's output.
proc driver_input {driver} {
    set inst [$driver getInst]
    foreach name {A CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return "[$inst getName]/$name"
        }
    }
    return ""
}

# read the tree stage's estimate on the leaf layer
set_wire_rc -clock -layer M3
estimate_parasitics -placement
sta::find_timing_cmd 1
set estimate [dict create]
foreach leaf $leaves {
    lassign $leaf net driver sinks
    set input [driver_input $driver]
    dict set estimate [$net getName] [list [worst_slew $sinks] \
        [expr {$input eq "" ? 0.0 : [worst_slew [list $input]]}]]
}

# read the routed extraction
read_spef $spef_file
sta::find_timing_cmd 1

# measure the routed wire of each leaf by layer
set rows {}
foreach leaf $leaves {
    lassign $leaf net driver sinks
    set name [$net getName]
    lassign [dict get $estimate $name] estimated estimated_input
    set input [driver_input $driver]
    set routed [worst_slew $sinks]
    set routed_input [expr {$input eq "" ? 0.0 : [worst_slew [list $input]]}]
    set length [dict create M1 0.0 M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0]
    set vias 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
                set previous ""
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                incr vias
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {$previous ne "" && [dict exists $length $layer]} {
                    set run [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict set length $layer [expr {[dict get $length $layer] + [ord::dbu_to_microns $run]}]
                }
                set previous $point
            }
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set span_y [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set total [tcl::mathop::+ {*}[dict values $length]]
    set layers [join [lmap {layer run} $length {expr {$run > 0 ? "$layer:[format %.1f $run]" : [continue]}}] ,]
    lappend rows [list $name [[[$driver getInst] getMaster] getName] [llength $sinks] $span_x $span_y $total $layers \
        $vias $estimated $routed $estimated_input $routed_input [string match clock_delay* [[$driver getInst] getName]]]
}

# write the table, worst routed slew first
set rows [lsort -real -decreasing -index 9 $rows]
set handle [open $report_file w]
puts $handle [join {net driver flops span_x_um span_y_um wire_um layers_um vias estimate_ps routed_ps \
    input_estimate_ps input_routed_ps delay_buffer} "\t"]
foreach row $rows {
    lassign $row name driver flops span_x span_y total layers vias estimated routed input_estimated input_routed delayed
    puts $handle [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $name $driver $flops \
        $span_x $span_y $total $layers $vias $estimated $routed $input_estimated $input_routed $delayed]
}
close $handle
puts "report_leaf_slew: wrote $report_file"
