# Grouse-CRR well taps

source [file join [file dirname [info script]] load.tcl]

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]

# insert taps and end caps
# A distance of 25 um puts a tap within 25 um of every site in its own row, against the kit's limit of 30 um.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 2 -halo_width_y 2
global_connect

# check the tap distance row by row
set limit [ord::microns_to_dbu 30.0]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $taps [$box yMin]]} {
        error "taps: row [$row getName] has no tap"
    }
    set previous [$box xMin]
    set worst 0
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set worst [expr {max($worst, $previous == [$box xMin] ? $x - $previous : ($x - $previous) / 2)}]
        set previous $x
    }
    set worst [expr {max($worst, [$box xMax] - $previous)}]
    if {$worst > $limit} {
        error "taps: row [$row getName] has a site [ord::dbu_to_microns $worst] um from its nearest tap"
    }
    incr rows
}
puts "taps: every site of $rows rows is within 30 um of a tap"

# check and save
check_macros
check_supplies
save_checkpoint taps
