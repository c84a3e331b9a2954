# Grouse-CRR power grid

source [file join [file dirname [info script]] load.tcl]

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# place M5 straps with their stack columns on M7 tracks k mod 4 = 1
# A strap centred 0.588 um plus a multiple of 0.768 um from the die origin is on the M5 grid and has an M7 track with
# k mod 4 = 1 just 0.004 um east of its centre. VSS straps sit half a pitch east of VDD straps.
set m5_width 0.12
proc add_m5_straps {grid reference pitch} {
    global m5_width
    set vdd [expr {0.588 + $pitch * ceil(($reference + 0.3 - 0.588) / $pitch)}]
    set vss [expr {0.588 + $pitch / 2.0 + $pitch * ceil(($reference + 0.3 - 0.588 - $pitch / 2.0) / $pitch)}]
    set first [expr {$vdd < $vss ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -pitch $pitch -spacing [expr {$pitch / 2.0 - $m5_width}] \
        -offset [expr {min($vdd, $vss) - $reference}] -starts_with $first
}

# set the upper straps
# The M8 pitch stays below the shortest M5 strap, so that every strap piece crosses an M8 strap of its own net.
set m8_width 1.6
set m8_pitch 6.0
set m9_width 1.6
set m9_pitch 12.0

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_m5_straps core [ord::dbu_to_microns [$core xMin]] [expr {8 * 0.768}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0 \
    -spacing [expr {$m8_pitch / 2.0 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0 \
    -spacing [expr {$m9_pitch / 2.0 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# cover each macro with its own M5 straps on the same pattern
# Macros get four times the strap density of the core, because each one draws its current through a few M4 pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set grid macro_[$inst getId]
    define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
        -grid_over_boundary
    add_m5_straps $grid [ord::dbu_to_microns [[$inst getBBox] xMin]] [expr {2 * 0.768}]
    add_pdn_connect -grid $grid -layers {M4 M5}
}

# Keep the M8 and M9 straps to the core edges, so that the outer M5 straps reach M8.
pdngen -skip_trim

# add single-cut stacks from M5 to M8
# M6 and M7 carry no straps. Each stack lands on M6 and M7 with minimum-width shapes on tracks k mod 4 = 1 or 3, so
# nothing wide comes near a reserved track.
set track_origin [ord::microns_to_dbu 0.016]
set track_pitch [ord::microns_to_dbu 0.064]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set landing [ord::microns_to_dbu 0.036]
set half_width [ord::microns_to_dbu 0.016]
set cut_margin [ord::microns_to_dbu 0.060]
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m5_boxes {}
    set m8_boxes {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        switch [[$box getTechLayer] getName] {
            M5 {lappend m5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
            M8 {lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
        }
    }
    foreach m5 $m5_boxes {
        lassign $m5 x0 y0 x1 y1
        set columns {}
        for {set k [expr {($x0 - $track_origin) / $track_pitch}]} {$track_origin + $k * $track_pitch <= $x1} {incr k} {
            set x [expr {$track_origin + $k * $track_pitch}]
            if {$k % 4 == 1 && $x - $half_width >= $x0 && $x + $half_width <= $x1} {
                lappend columns $x
            }
        }
        if {[llength $columns] != 1} {
            error "pdn: M5 strap of $net_name at [ord::dbu_to_microns $x0] um has [llength $columns] stack columns"
        }
        set x [lindex $columns 0]
        set piece_stacks 0
        foreach m8 $m8_boxes {
            lassign $m8 u0 v0 u1 v1
            if {$u0 > $x || $u1 < $x || $v1 < $y0 || $v0 > $y1} {
                continue
            }
            set low [expr {max($v0, $y0) + $cut_margin}]
            set high [expr {min($v1, $y1) - $cut_margin}]
            set rows {}
            set k [expr {($low - $track_origin) / $track_pitch}]
            for {set y [expr {$track_origin + $k * $track_pitch}]} {$y <= $high} {incr y $track_pitch} {
                if {$y >= $low && $k % 2 == 1} {
                    lappend rows $y
                }
                incr k
            }
            if {[llength $rows] == 0} {
                continue
            }

            # keep three stacks at each crossing
            # Every landing takes an M6 track at the strap, and over the macros M6 is the only horizontal layer, so a
            # full column of stacks left a quarter of the M6 tracks for signals there and global routing overflowed.
            # Three cuts in parallel carry a crossing's current with a negligible drop.
            if {[llength $rows] > 3} {
                set rows [list [lindex $rows 0] [lindex $rows [expr {[llength $rows] / 2}]] [lindex $rows end]]
            }
            foreach y $rows {
                odb::dbSBox_create $swire $via56 $x $y STRIPE
                odb::dbSBox_create $swire $m6 [expr {$x - $landing}] [expr {$y - $half_width}] \
                    [expr {$x + $landing}] [expr {$y + $half_width}] STRIPE
                odb::dbSBox_create $swire $via67 $x $y STRIPE
                odb::dbSBox_create $swire $via78 $x $y STRIPE
                incr stacks
                incr piece_stacks
            }
            odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {[lindex $rows 0] - $landing}] \
                [expr {$x + $half_width}] [expr {[lindex $rows end] + $landing}] STRIPE
        }
        if {$piece_stacks == 0} {
            error "pdn: M5 strap of $net_name at [ord::dbu_to_microns $x0] um reaches no M8 strap"
        }
    }
}
puts "pdn: $stacks stacks from M5 to M8"
if {$stacks == 0} {
    error "pdn: no stacks from M5 to M8"
}

# check the keep-out around reserved tracks
# A power shape must stay the kit's spacing for its width (0.032 um, or 0.072 um from 0.033 um wide) away from a
# minimum-width wire on any reserved track.
set reserved_pitch [expr {4 * $track_pitch}]
set wire_half [ord::microns_to_dbu 0.016]
set violations 0
foreach net_name {VDD VSS} {
    foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        set shapes {}
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
                    lappend shapes [list [$layer getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                        [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                }
            }
        } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set spacing [ord::microns_to_dbu [expr {$width > [ord::microns_to_dbu 0.032] ? 0.072 : 0.032}]]
            lassign [expr {$layer eq "M6" ? [list $y0 $y1] : [list $x0 $x1]}] low high
            set index [expr {round(double(($low + $high) / 2 - $track_origin) / $reserved_pitch)}]
            set track [expr {$track_origin + $index * $reserved_pitch}]
            foreach centre [list [expr {$track - $reserved_pitch}] $track [expr {$track + $reserved_pitch}]] {
                set gap [expr {max($low - ($centre + $wire_half), ($centre - $wire_half) - $high)}]
                if {$gap < $spacing} {
                    incr violations
                }
            }
        }
    }
}
if {$violations > 0} {
    error "pdn: $violations power shapes on M6 or M7 come too close to a reserved track"
}
puts "pdn: no power shape comes near a reserved track"

# check and save
check_macros
check_supplies
save_checkpoint pdn
save_image -width 800 $out/pdn.png
