# Grouse-CRR ECO routing steps

# Remove the wires of the given nets, and route the design again until the router stops on no untouched net.
# DRT-1231 names a pin (instance/terminal or PIN/port) that lost its access point, and the connectivity check ahead
# of DRT-0206 names nets that cannot be joined to their old wires. Those nets lose their wires too, and the route runs
# again, as it does for the nets that markers name when the router ends with markers, up to four attempts in all.
# The first attempt runs in this session. A second detailed_route in the same session does not read the database
# again (its log has no DRT-0150): after a stop it starts from the router's own state at the stop, and the retry of
# run R13's trial so stalled at 1,921 markers. Every later attempt therefore runs in a session of its own
# (eco_route_attempt.tcl), on the database written before the first attempt when the last attempt stopped, or on the
# last attempt's routed database when it ended with markers, with the blamed nets' wires removed there.
# Returns {attempts rerouted violations routed}, where routed is the routed database that a later attempt wrote, or
# "" when this session's database is the routed one.
proc route_touched {nets label} {
    global out
    set block [ord::get_db_block]
    set rerouted [dict create]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
    puts "eco: $label, [llength $nets] touched nets lose their wires"
    set preroute $out/${label}_preroute.odb
    write_db $preroute
    set report $out/${label}_violations.rpt
    set routed ""
    set from $preroute
    set blamed_all {}
    set attempt 0
    while 1 {
        incr attempt
        set log $out/${label}_route_$attempt.log
        file delete -force $report
        if {$attempt == 1} {
            # tee takes the command as one word and substitutes nothing in it, so the paths are put in here.
            set failed [catch {tee -file $log "detailed_route -output_drc $report -or_seed 1 -verbose 1"} error]
        } else {
            set failed [catch {exec env ECO_ROUTE_IN=$from ECO_ROUTE_NETS=$out/${label}_blamed_$attempt.txt \
                ECO_ROUTE_REPORT=$report ECO_ROUTE_OUT=$out/${label}_attempt_$attempt.odb \
                openroad -exit -no_init [file join [file dirname [info script]] eco_route_attempt.tcl] \
                > $log 2>@1} error]
            set handle [open $log]
            set text [read $handle]
            close $handle
            foreach {line name} [regexp -all -inline -line {^eco: wires removed from (\S+)$} $text] {
                dict set rerouted $name 1
            }
            if {!$failed && ![regexp -line {^eco: route attempt finished$} $text]} {
                error "eco: route attempt $attempt left no finishing line in $log"
            }
            if {!$failed} {
                set routed $out/${label}_attempt_$attempt.odb
            }
        }
        set blamed {}
        if {!$failed} {
            # take the nets that the router's markers name, with their wires, into another attempt
            set handle [open $report]
            set markers [read $handle]
            close $handle
            if {![regexp -all -line {^\s*violation type:} $markers]} {
                break
            }
            foreach name [lsort -unique [regexp -all -inline {net:\S+} $markers]] {
                set net [$block findNet [string range $name 4 end]]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    lappend blamed [$net getName]
                }
            }
            if {$attempt >= 4 || ![llength $blamed]} {
                break
            }
        }
        set messages ""
        if {$failed} {
            set handle [open $log]
            set messages [read $handle]
            close $handle
        }
        foreach line [split $messages \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                if {[string match PIN/* $pin]} {
                    set bterm [$block findBTerm [string range $pin 4 end]]
                    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                        lappend blamed [[$bterm getNet] getName]
                    }
                } else {
                    set split [string last / $pin]
                    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                    if {$inst ne "NULL"} {
                        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
                        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                            lappend blamed [[$iterm getNet] getName]
                        }
                    }
                }
            } elseif {[regexp {DRT-\d+\].*\m[Nn]et (\S+)} $line -> name]} {
                set net [$block findNet [string trimright $name ".,:"]]
                if {$net ne "NULL"} {
                    lappend blamed [$net getName]
                }
            }
        }
        set blamed [lsort -unique $blamed]
        if {$failed && ($attempt >= 4 || ![llength $blamed])} {
            error "eco: detailed route failed on attempt $attempt: $error"
        }
        if {$failed} {
            # the stopped attempt wrote nothing: start again before the first attempt, without the wires of every
            # net blamed so far
            set blamed_all [lsort -unique [concat $blamed_all $blamed]]
            set from $preroute
            set list $blamed_all
        } else {
            # route on over the last routed database, without the wires of the nets that its markers name
            set from [expr {$routed eq "" ? "$out/${label}_routed_$attempt.odb" : $routed}]
            if {$routed eq ""} {
                write_db $from
            }
            set blamed_all [lsort -unique [concat $blamed_all $blamed]]
            set list $blamed
        }
        set handle [open $out/${label}_blamed_[expr {$attempt + 1}].txt w]
        puts $handle [join $list \n]
        close $handle
        puts "eco: attempt $attempt [expr {$failed ? "stopped on" : "left markers on"}] [llength $blamed] nets;\
            attempt [expr {$attempt + 1}] routes again without their wires in a session of its own"
    }
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle

    if {$routed eq ""} {
        set unrouted [unrouted_nets $block]
    } else {
        set handle [open $out/${label}_route_$attempt.log]
        if {![regexp -line {^eco: (\d+) unrouted nets$} [read $handle] -> unrouted]} {
            error "eco: no count of unrouted nets in $out/${label}_route_$attempt.log"
        }
        close $handle
    }
    puts "eco: $label route, $violations violations and $unrouted unrouted nets after $attempt attempts,\
        [dict size $rerouted] nets rerouted"
    if {$unrouted > 0} {
        error "eco: $unrouted nets have no wires after the $label route"
    }
    return [list $attempt [dict size $rerouted] $violations $routed]
}

# Count the signal nets with two pins or more and no wires.
proc unrouted_nets {block} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    return $unrouted
}

# Return the rule check's trunk pieces of a database as {count nets}.
proc trunk_pieces {database log} {
    global rules
    catch {exec openroad -exit -no_init -python $::env(FLOW_CHECKS)/check_rules.py $database \
        --rules $rules/rules.json --show 100000 > $log 2>@ stderr}
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^rule 1: count (\d+) } $text -> count]} {
        error "eco: no rule 1 count in $log"
    }
    set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^rule 1:   (\S+): } $text] {set name}]]
    return [list $count $nets]
}

# Count rule 1 on a routed database and reroute the trunk nets with pieces below M6 by the trunk reroute.
# The result is kept only if it has fewer pieces and no router violation. Returns {before after}.
proc repair_trunks {database} {
    global out
    lassign [trunk_pieces $database $out/rules_routed.log] pieces trunk_nets
    puts "eco: rule 1 counts $pieces pieces of trunk wiring below M6 on [llength $trunk_nets] nets"
    if {$pieces == 0} {
        return [list 0 0]
    }
    set handle [open $out/trunk_reroute.txt w]
    puts $handle [join $trunk_nets \n]
    close $handle
    file copy -force $::env(FLOW_GUIDES) $out/guides.txt
    exec env FLOW_IN=$database openroad -exit -no_init $::env(FLOW_SCRIPTS)/eco_trunk.tcl \
        > $out/eco_trunk.log 2>@ stderr
    lassign [trunk_pieces $out/eco_trunk.odb $out/rules_trunk.log] after
    set handle [open $out/eco_trunk.rpt]
    set markers [lindex [regexp -inline -line {^trunk_reroute_violations (\d+)} [read $handle]] 1]
    close $handle
    puts "eco: rule 1 counts $after pieces after the trunk reroute, with $markers router violations"
    if {$after < $pieces && $markers == 0} {
        file copy -force $out/eco_trunk.odb $database
        puts "eco: the rerouted trunks are kept"
        return [list $pieces $after]
    }
    puts "eco: the rerouted trunks are dropped"
    return [list $pieces $pieces]
}
