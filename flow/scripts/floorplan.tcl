# Grouse-CRR floorplan

source [file join [file dirname [info script]] load.tcl]

read_views 1
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $::env(FLOW_SDC)
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# sum the cell area, counting each flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "floorplan: no scan twin for [$master getName]"
        }
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flops $macro_area]

# size the core for the target utilization and the die for the aspect ratio
# Die and core edges sit on multiples of 2.16 um in y and 0.432 um in x, so that rows, macro pins and M4/M5 tracks
# line up.
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {round((sqrt($core_area / $aspect) + 2 * $margin) / 2.16) * 2.16}]
set die_width [expr {round($die_height * $aspect / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# make the track grids without the reserved tracks
source $rules/tracks.tcl

# find each macro by master and name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-45s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set channel 15.0

# stack the context pairs at the north-west corner
set context_width 8.36
set context_height 33.6
set column_east [expr {$core_x0 + 2 * $context_width + $channel}]
foreach bank {even odd} row {1 2} {
    set y [expr {$core_y1 - $row * $context_height}]
    put_macro [find_macro fakeregfile_128x64 *u_context_${bank}_word_a*] $core_x0 $y MY
    put_macro [find_macro fakeregfile_128x64 *u_context_${bank}_word_b*] [expr {$column_east - $context_width}] $y R0
}
set column_south [expr {$core_y1 - 2 * $context_height}]

# centre the staging row on the south edge, east of the context column
# The row moves east where centring would leave less than one channel to the context column.
set staging_width 16.72
set row_width [expr {4 * $staging_width + 2 * $channel}]
set row_x [expr {$core_x0 + ($core_width - $row_width) / 2.0}]
set row_x [expr {max($row_x, $column_east + $channel)}]
set row_x [expr {ceil($row_x / 0.048) * 0.048}]
set x $row_x
foreach half {low high} {
    put_macro [find_macro fakeram_256x128 *u_bank0_${half}*] $x $core_y0 MY
    set x [expr {$x + $staging_width + $channel}]
    put_macro [find_macro fakeram_256x128 *u_bank1_${half}*] $x $core_y0 R0
    set x [expr {$x + $staging_width}]
}
set row_east $x

# put the header macro in the south-east corner, pins facing west
set header_width 8.36
set header_x [expr {$core_x1 - $header_width}]
if {$header_x - $row_east < $channel} {
    error "floorplan: no room for a channel between the staging row and the header macro"
}
put_macro [find_macro fakeregfile_64x64 *u_header_ram*] $header_x $core_y0 R0
set header_north [expr {$core_y0 + 28.0}]
check_macros

# cut the rows around the macros
cut_rows -halo_width_x 2 -halo_width_y 2

# spread a group of pins evenly over the free tracks of one edge
proc place_pin_group {pins layer edge low high {keepouts {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set free {}
    foreach track $tracks {
        set position [ord::dbu_to_microns $track]
        if {$position < $low || $position > $high} {
            continue
        }
        set blocked 0
        foreach keepout $keepouts {
            if {$position >= [lindex $keepout 0] && $position <= [lindex $keepout 1]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend free $position
        }
    }
    set count [llength $pins]
    if {$count > [llength $free]} {
        error "floorplan: $count pins do not fit on $edge between $low and $high um"
    }
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set step [expr {double([llength $free]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set position [lindex $free [expr {int(($i + 0.5) * $step)}]]
        switch $edge {
            north {set location [list $position [expr {$height - 0.1}]]; set size {0.024 0.2}}
            south {set location [list $position 0.1]; set size {0.024 0.2}}
            west {set location [list 0.1 $position]; set size {0.2 0.024}}
            east {set location [list [expr {$width - 0.1}] $position]; set size {0.2 0.024}}
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts [format "floorplan: %d pins on %s (%s) from %.2f to %.2f um" $count $edge $layer $low $high]
}

proc bus {name high low} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# clocks and resets at the north centre
set centre [expr {$die_width / 2.0}]
set clock_keepout [list [expr {$centre - 1.5}] [expr {$centre + 1.5}]]
place_pin_group {core_rst_n host_rst_n} M5 north {*}$clock_keepout

# The clock pins are on M7, so that the chip's clock trunk on M6 and M7 reaches the roots without leaving those
# layers. Each stands on the M7 track with k mod 4 = 2 nearest its place, which is 0.128 um from the reserved tracks
# on either side (k = 4m, at 0.016 + 0.256m um from the die origin), and clear of the stack landings (k mod 4 = 1).
# A pin is the layer's minimum width (0.032 um) and 0.2 um long, so that it meets the minimum area.
# The pin is drawn directly, since place_pin snapped it one track west, onto a track with k mod 4 = 1.
foreach {name offset} {core_clk -0.75 host_clk 0.75} {
    set k [expr {4 * round(($centre + $offset - 0.016 - 0.128) / 0.256) + 2}]
    set x [expr {0.016 + 0.064 * $k}]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set x0 [ord::microns_to_dbu [expr {$x - 0.016}]]
    set y1 [[$block getDieArea] yMax]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] $x0 [expr {$y1 - [ord::microns_to_dbu 0.2]}] \
        [expr {$x0 + [ord::microns_to_dbu 0.032]}] $y1
    $bpin setPlacementStatus PLACED
    puts [format "floorplan: %s on M7 track %d at x %.3f um" $name $k $x]
}

# AXI read address and response controls just east of the context column
set ar_pins [concat [bus axi_araddr 47 0] [bus axi_arlen 7 0] [bus axi_arsize 2 0] [bus axi_arburst 1 0] \
    axi_arvalid axi_arready axi_rvalid axi_rready [bus axi_rresp 1 0]]
place_pin_group $ar_pins M5 north [expr {$column_east + 1.0}] [expr {$row_x - 0.5}] [list $clock_keepout]

# read data above its lane: lane e takes rdata[64e+63:64e] and rdata[256+64e+63:256+64e]
set lane_width [expr {($row_east - $row_x) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [concat [bus axi_rdata [expr {64 * $lane + 63}] [expr {64 * $lane}]] \
        [bus axi_rdata [expr {256 + 64 * $lane + 63}] [expr {256 + 64 * $lane}]]]
    set low [expr {$row_x + $lane * $lane_width}]
    place_pin_group $pins M5 north $low [expr {$low + $lane_width - 0.05}] [list $clock_keepout]
}

# receive stream on the west edge below the context column
set rx_pins [concat rx_valid rx_ready rx_last [bus rx_meta 63 0] [bus rx_data 255 0]]
place_pin_group $rx_pins M4 west [expr {$core_y0 + 1.0}] [expr {$column_south - 2.0}]

# transmit stream on the east edge above the header macro
set tx_pins [concat tx_valid tx_last tx_credit [bus tx_status 3 0] [bus tx_meta 63 0] [bus tx_data 255 0]]
place_pin_group $tx_pins M4 east [expr {$header_north + 2.0}] [expr {$core_y1 - 1.0}]

# scan ports on the south edge west of the staging row
set scan_pins [concat scan_en [bus scan_in 15 0] [bus scan_out 15 0]]
place_pin_group $scan_pins M5 south [expr {$core_x0 + 2.0}] [expr {$row_x - 2.0}]

# check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] is not placed"
    }
}

# report and save
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $out/floorplan.rpt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.1f" $utilization_pct]
puts $handle [format "staging_row_x_um %.3f %.3f" $row_x $row_east]
close $handle
puts [format "floorplan: utilization %.1f%%" $utilization_pct]
save_checkpoint floorplan
save_image -width 800 $out/floorplan.png
