# Grouse-CRR detailed routing

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

# route the clock trunks first, alone, held to M6 and M7
# The detailed router takes no layer range for one net, and in run R3 it left the trunks' M6 and M7 guides to dip
# under the power grid's stack landings on M6 and M7 and to reach the tree buffers' pins (rule 1). The trunks are
# therefore routed first, in groups, with every other net set aside, each group under a keep-out on M2 to M5 that
# leaves only its own pin windows and the wires of the groups before it (flow/scripts/trunk_windows.py). Each group
# runs in an OpenROAD session of its own (flow/scripts/drt_trunk.tcl), and so does the route of the rest: the router
# finds pin access once in a session, for the nets it routes then, and a later route in the same session stopped
# with DRT-0218 on every net that had been set aside.
set ::env(FLOW_CHECKS) [file normalize [file join [file dirname [info script]] .. .. scripts]]
exec openroad -exit -no_init -python [file join [file dirname [info script]] trunk_windows.py] plan \
    $::env(FLOW_IN) $out --checks $::env(FLOW_CHECKS) --groups 4 >@ stdout 2>@ stderr
set handle [open $out/trunk_groups.txt]
set trunk_groups [string trim [read $handle]]
close $handle
set routed $::env(FLOW_IN)
for {set group 0} {$group < $trunk_groups} {incr group} {
    exec env FLOW_IN=$routed FLOW_GROUP=$group openroad -exit -no_init \
        [file join [file dirname [info script]] drt_trunk.tcl] >@ stdout 2>@ stderr
    set routed $out/drt_trunk_$group.odb
}

# stop here when only the trunks are judged
if {[info exists ::env(FLOW_TRUNKS_ONLY)]} {
    puts "drt: trunks routed in $trunk_groups groups, $routed"
    exit
}
load_checkpoint $routed
set block [ord::get_db_block]
foreach net [$block getNets] {
    $net clearGuides
}
read_guides $out/guides.txt
source $rules/clock_layers.tcl
clear_pin_access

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
