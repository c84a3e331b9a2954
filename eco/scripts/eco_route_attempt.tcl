# Grouse-CRR ECO route attempt in a session of its own
# Reads ECO_ROUTE_IN, removes the wires of the nets listed in ECO_ROUTE_NETS, routes with the first attempt's
# settings (eco_route.tcl, route_touched), writes the router's markers to ECO_ROUTE_REPORT and the routed database to
# ECO_ROUTE_OUT. A router stop ends the session with an error, and writes no database.

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
set_thread_count $::env(FLOW_THREADS)
load_checkpoint $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set handle [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
if {![llength $names]} {
    error "eco: $::env(ECO_ROUTE_NETS) lists no net"
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in $::env(ECO_ROUTE_IN)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires removed from $name"
    }
}
if {[catch {detailed_route -output_drc $::env(ECO_ROUTE_REPORT) -or_seed 1 -verbose 1} error]} {
    puts "eco: route attempt stopped: $error"
    exit 1
}
puts "eco: [unrouted_nets $block] unrouted nets"
write_db $::env(ECO_ROUTE_OUT)
puts "eco: route attempt finished"
