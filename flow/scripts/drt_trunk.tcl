# Grouse-CRR clock trunk routing, one group

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set group $::env(FLOW_GROUP)
source $rules/clock_layers.tcl
if {$group == 0 && ![grt::have_routes]} {
    error "drt: the database has no global routes"
}

# give every net its global-route guides back
# The session before cleared the guides of the nets it set aside.
if {$group == 0} {
    write_guides $out/guides.txt
}
foreach net [$block getNets] {
    $net clearGuides
}
read_guides $out/guides.txt

# read the groups
set group_of [dict create]
set handle [open $out/trunk_nets.txt]
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line] " "]
    dict set group_of [lindex $fields 0] [lindex $fields 1]
}
close $handle

# set aside every net but the trunks of this group and the groups before
# The router refuses a special net with guides, and drops the regular wires of a special net, so the groups before stay
# regular nets. They lose their guides instead, so that the router keeps their wires and does not route them again in
# every later group, which made each group of run R6 slower than the one before.
set aside {}
set held {}
set members {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $group_of $name] && [dict get $group_of $name] < $group} {
        if {[$net getWire] eq "NULL"} {
            error "drt: trunk net $name of group [dict get $group_of $name] has no wires"
        }
        $net clearGuides
        lappend held $net
        continue
    }
    if {[dict exists $group_of $name] && [dict get $group_of $name] == $group} {
        lappend members $net
        continue
    }
    $net clearGuides
    $net setSpecial
    lappend aside $net
}

# fence M2 to M5 but for this group's pin windows and the wires routed before
exec openroad -exit -no_init -python [file join [file dirname [info script]] trunk_windows.py] keepout \
    $::env(FLOW_IN) $out --checks $::env(FLOW_CHECKS) --group $group >@ stdout 2>@ stderr
set keepout {}
set handle [open $out/keepout.txt]
while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    lappend keepout [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $handle
puts "drt: trunk group $group, [llength $members] nets, [llength $held] nets of earlier groups without guides,\
    [llength $aside] nets set aside, [llength $keepout] keep-out rectangles on M2 to M5"

# drop the pin access of the session before
# With nets set aside, the router wrote its access points back over the old ones and crashed in one trial
# (dbITerm::setAccessPoint), so pin access is found afresh.
clear_pin_access

# route the group
detailed_route -output_drc $out/drt_trunk_violations_$group.rpt -or_seed 1 -verbose 1
set handle [open $out/drt_trunk_violations_$group.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted 0
foreach net $members {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "drt: trunk group $group left $markers violations and $unrouted unrouted nets"
if {$unrouted > 0} {
    error "drt: $unrouted trunk nets of group $group have no wires"
}

# take the fence and the set-aside flags off again
foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
}
foreach net $aside {
    $net clearSpecial
}
save_checkpoint drt_trunk_$group
