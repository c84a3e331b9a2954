# Grouse-CRR placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]

# swap in the scan flops
swap_scan_flops
global_connect

# read the constraints and the rule settings
read_constraints $::env(FLOW_SDC)
check_constraints
source $kit/openroad/setRC.tcl
source $rules/signal_layers.tcl
source $rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# split the synthesis tie cells
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0 $tie
}

# place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY)

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# check the padding of cells with five or more inputs
# Only filler may stand in a padding site, and no filler is placed yet, so any neighbour closer than the padding counts.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set padding [expr {[[$inst getMaster] getName] in $padded_masters ? $padding_sites * $site_width : 0}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padding]
}
set overlaps 0
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {$previous ne ""} {
            set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
            if {$gap < max([lindex $previous 2], [lindex $cell 2])} {
                incr overlaps
            }
        }
        set previous $cell
    }
}
if {$overlaps > 0} {
    error "place: $overlaps cells stand in another cell's padding"
}
puts "place: no cell stands in another cell's padding"

# report timing at SS with OCV and setup uncertainty
# The functional SDC carries the 5% derates too. They are set here as well, so that this report never runs without them.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# estimate the static drop
# M8 and M9 have no resistance in the platform, so they take the extraction rules' values. Macros draw the power that
# the specification gives at 1.1 GHz, logic the default activity, so the figure is an estimate.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set macro_power {fakeram_256x128 3.5 fakeregfile_128x64 2.0 fakeregfile_64x64 1.5}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] * 1e-3}]
    }
}
set drop [dict create]
foreach net {VDD VSS} {
    tee -variable messages [list analyze_power_grid -net $net -voltage_file $out/ir_$net.csv]
    if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $messages -> percent]} {
        error "place: no drop figure for $net"
    }
    dict set drop $net $percent
}

# measure the utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
if {$slvt_share > 32.0} {
    error [format "place: SLVT cells are %.1f%% of the cells, above 32%%" $slvt_share]
}

# write the summary
set handle [open $out/place.rpt w]
puts $handle [format "wns_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle [format "hold_wns_ps %.1f" $hold]
puts $handle "instances $cells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.1f" $utilization]
puts $handle [format "slvt_share_pct %.1f" $slvt_share]
dict for {net percent} $drop {
    puts $handle [format "ir_drop_%s_pct %.2f" $net $percent]
}
close $handle
puts [format "place: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
puts [format "place: %d cells, utilization %.1f%%, SLVT %.1f%% of cells" $cells $utilization $slvt_share]
puts [format "place: static drop %.2f%% on VDD and %.2f%% on VSS (estimate)" [dict get $drop VDD] [dict get $drop VSS]]

save_checkpoint place
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/place.png
