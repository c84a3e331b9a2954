# Grouse-CRR detailed routing

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "drt: the database has no global routes"
}

# route on the signal and trunk layers
# The reserved M6 and M7 tracks are out of the grid, and the trunk nets carry their double-spacing rule.
source $rules/clock_layers.tcl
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
