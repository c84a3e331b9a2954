# Grouse-CRR trunk reroute on the repaired database

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $rules/clock_layers.tcl

# read the nets to reroute
set handle [open $out/trunk_reroute.txt]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: trunk net $name is missing or has no wires"
    }
    lappend nets $net
}

# fence the band around them but for their own pin windows and the other wires
exec openroad -exit -no_init -python [file join [file dirname [info script]] trunk_windows.py] reroute \
    $::env(FLOW_IN) $out --checks $::env(FLOW_CHECKS) --nets $out/trunk_reroute.txt >@ stdout 2>@ stderr
set keepout {}
set handle [open $out/keepout.txt]
while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    lappend keepout [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $handle
puts "eco: rerouting [llength $nets] trunk nets under [llength $keepout] keep-out rectangles on M2 to M5"

# route them again alone
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $out/eco_trunk_violations.rpt -or_seed 1 -verbose 1
set handle [open $out/eco_trunk_violations.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted [llength [lmap net $nets {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "eco: trunk reroute left $markers violations and $unrouted unrouted nets"

foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
}
set handle [open $out/eco_trunk.rpt w]
puts $handle "trunk_reroute_violations $markers"
puts $handle "trunk_reroute_unrouted $unrouted"
close $handle
save_checkpoint eco_trunk
