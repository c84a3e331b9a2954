# Grouse-CRR detailed routing

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "drt: the database has no global routes"
}

# route the clock trunks first, alone, held to M6 and M7
# The detailed router takes no layer range for one net, and in run R3 it left the trunks' M6 and M7 guides to dip
# under the power grid's stack landings on M6 and M7 and to reach the tree buffers' pins (rule 1). The trunks are
# therefore routed first with every other net set aside, under a keep-out on M2 to M5 that leaves only a window
# around each trunk pin (flow/scripts/trunk_windows.py). The keep-out is then removed, the other nets get their
# guides back, and the second route keeps the trunk wires that stand.
source $rules/clock_layers.tcl
write_guides $out/guides.txt
set checks [file normalize [file join [file dirname [info script]] .. .. scripts]]
exec openroad -exit -no_init -python [file join [file dirname [info script]] trunk_windows.py] \
    $::env(FLOW_IN) $out --checks $checks >@ stdout 2>@ stderr
set handle [open $out/trunk_nets.txt]
set trunk_names [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set trunk_names $name 1
}
close $handle
set aside {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
        continue
    }
    $net clearGuides
    $net setSpecial
    lappend aside $net
}
set tech [ord::get_db_tech]
set keepout {}
set handle [open $out/keepout.txt]
while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    lappend keepout [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $handle
puts "drt: [dict size $trunk_names] trunk nets routed first, [llength $aside] nets set aside,\
    [llength $keepout] keep-out rectangles on M2 to M5"
detailed_route -output_drc $out/drt_trunk_violations.rpt -or_seed 1 -verbose 1
save_checkpoint drt_trunk
foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
}
foreach net $aside {
    $net clearSpecial
}
foreach net [$block getNets] {
    $net clearGuides
}
read_guides $out/guides.txt

# route the rest
# The reserved M6 and M7 tracks are out of the grid, and the trunk nets carry their double-spacing rule.
detailed_route -output_drc $out/drt_violations.rpt \
    -or_seed 1 -verbose 1

# count what the router left
if {![file exists $out/drt_violations.rpt]} {
    error "drt: the router wrote no violation report"
}
set handle [open $out/drt_violations.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set handle [open $out/drt.rpt w]
puts $handle "router_violations $markers"
puts $handle "unrouted_nets $unrouted"
close $handle
puts "drt: $markers violations left by the router, $unrouted unrouted nets"
if {$unrouted > 0} {
    error "drt: $unrouted nets have no wires"
}

save_checkpoint drt
