# Clock tree check, one corner and mode

set db_file $::env(CLOCKS_DB)
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set sdc_file $::env(CLOCKS_SDC)
set spef_file [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : ""}]
set kit $::env(CLOCKS_KIT)
set out $::env(CLOCKS_OUT)
set label "$corner $mode"

set skew_limit 80.0
set balance_limit 30.0
set port_limit 30.0
set reference_clock core_clk
set balanced_clock host_clk
set scan_enable scan_en
set quiet_ports [list $scan_enable scan_in* scan_out*]
set listed 5

set_thread_count 4
suppress_message STA 1212
file mkdir $out
set report [open $out/${corner}_${mode}.rpt w]

proc say {line} {
    puts $::report $line
    flush $::report
    puts "check_clocks: $line"
}

# Stop with an error line. The wrapper counts a session without its summary as a failure.
proc give_up {message} {
    say "$::label ERROR $message"
    close $::report
    exit 2
}

proc readable {path what} {
    if {![file isfile $path] || ![file readable $path]} {
        give_up "can't read $what $path"
    }
}

proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# read the corner's views
# The SRAMs have one typical view, which is read at every corner.
readable $db_file database
readable $sdc_file SDC
set corner_libs [lsort [glob -nocomplain $kit/lib/asap7sc7p5t_*_[string toupper $corner]_*.lib]]
set macro_libs [lsort [glob -nocomplain $kit/lib/fake*.lib]]
if {![llength $corner_libs]} {
    give_up "no Liberty for corner $corner in $kit/lib"
}
if {![llength $macro_libs]} {
    give_up "no SRAM Liberty in $kit/lib"
}
foreach lib [concat $corner_libs $macro_libs] {
    readable $lib Liberty
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
say "$label: read $db_file and [llength $corner_libs] + [llength $macro_libs] Liberty files"

# read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# annotate the parasitics
# They are read after the SDC, because OpenSTA times a port load set after the SPEF wrongly.
if {$spef_file ne ""} {
    readable $spef_file SPEF
    read_spef $spef_file
    say "$label: parasitics from $spef_file"
} else {
    source $kit/openroad/setRC.tcl
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set guided 1
            break
        }
    }
    if {$guided} {
        estimate_parasitics -global_routing
        say "$label: parasitics estimated from the routing guides"
    } else {
        estimate_parasitics -placement
        say "$label: parasitics estimated from placement"
    }
}

# check the clocks
set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
        give_up "$name is a virtual clock"
    }
    if {![$clock is_propagated]} {
        give_up "$name is not propagated"
    }
    lappend clock_names $name
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach name [list $reference_clock $balanced_clock] {
    if {$name ni $clock_names} {
        give_up "$sdc_file declares no clock $name"
    }
}

# release the scan enable at the clock gates
# With SE held at 1 (the shift mode), OpenSTA carries only the falling edge through the kit's ICG, and the flops behind
# it lose their active edge. The ICG's rising arc has no condition, so SE is left unknown at the gates and held at
# every other load.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
if {"1" in [lmap pin $gate_pins {sta::pin_sim_logic_value $pin}]} {
    unset_case_analysis [get_ports $scan_enable]
    set other_loads {}
    foreach pin [get_fanout -from [get_ports $scan_enable] -endpoints_only -flat] {
        if {![get_property $pin is_port] && $pin ni $gate_pins} {
            lappend other_loads $pin
        }
    }
    set_case_analysis 1 $other_loads
    say "$label: $scan_enable left unknown at [llength $gate_pins] clock gates and held at 1 on [llength $other_loads] other pins"
}

# check that a tree was built
# Before the tree the port drives flops and clock gates directly. After it, only buffers and inverters.
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "clock port $port is not connected"
    }
    set loads 0
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        set cell [get_lib_cells -quiet */[$master getName]]
        if {[$master isBlock] || $cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend others "[[$iterm getInst] getName] ([$master getName])"
        }
    }
    if {$loads == 0} {
        give_up "no clock tree: clock port $port drives nothing"
    }
    if {[llength $others]} {
        give_up "no clock tree: clock port $port drives [llength $others] cells other than buffers, such as [lindex $others 0]"
    }
}

# Return the edge of the clock that a register or macro clock pin responds to, or "" if it has none.
proc active_edge {vertex} {
    set edge ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set arc_edge [$edges next]
        if {[$arc_edge role] in {"Reg Clk to Q" setup hold "Latch En to Q"}} {
            set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $edge
}

# Return {clock seconds ...}: the clock's latency at the pin's active edge, midway between early and late.
# The SDCs derate early and late by the same 5%, so the midpoint is the underated arrival.
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        return {}
    }
    set sides {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\s[\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock source kind]} {
                continue
            }
            if {$kind ne "prop"} {
                give_up "$clock reaches [get_full_name $pin] as an ideal clock"
            }
            set start [[sta::find_clock $clock] time [expr {$source eq "^" ? "rise" : "fall"}]]
            set latency [expr {[$path arrival] - $start}]
            if {[dict exists $sides $clock $side]} {
                set latency [tcl::mathfunc::$side $latency [dict get $sides $clock $side]]
            }
            dict set sides $clock $side $latency
        }
        $paths finish
    }
    set found {}
    dict for {clock times} $sides {
        if {[dict size $times] != 2} {
            give_up "$clock reaches [get_full_name $pin] on one side only"
        }
        dict set found $clock [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    }
    return $found
}

# measure every register and macro clock pin
sta::find_timing_cmd 1
set sinks {}
set unclocked {}
foreach name $clock_names {
    dict set sinks $name {}
}

# add the SRAM clock pins
# The SRAM write clocks have no clock-to-output arc, so they are not register clock pins to OpenSTA. Add them.
set clock_pins [sta::all_registers -clock_pins]
foreach master_name [lsort -unique [lmap instance [$block getInsts] {
    expr {[[$instance getMaster] isBlock] ? [[$instance getMaster] getName] : [continue]}
}]] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master_name" *] {
        foreach pin [get_pins -of_objects $cell] {
            set port [$pin liberty_port]
            if {$port ne "NULL" && [get_property $port is_clock] && $pin ni $clock_pins} {
                lappend clock_pins $pin
            }
        }
    }
}
foreach pin $clock_pins {
    set instance [sta::sta_to_db_inst [$pin instance]]
    set is_macro [[$instance getMaster] isBlock]
    set latencies [pin_latency $pin]
    if {![dict size $latencies]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock seconds} $latencies {
        dict lappend sinks $clock [list [to_ps $seconds] [get_full_name $pin] [[$instance getMaster] getName] $is_macro \
            [$instance getName]]
    }
}
if {[llength $unclocked]} {
    give_up "[llength $unclocked] register clock pins are reached by no clock, such as [lindex $unclocked 0]"
}

# find the port registers
# A flop whose D is fed from an input, or whose output feeds an output, through logic. The clocks, scan_en and the
# scan ports are left out, and so are the SRAMs, which the port budgets do not count from.
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set quiet 0
    foreach pattern $quiet_ports {
        if {[string match $pattern $name]} {
            set quiet 1
        }
    }
    if {$quiet} {
        continue
    }
    switch [get_property $port direction] {
        input { lappend inputs $port }
        output { lappend outputs $port }
        bidirect { lappend inputs $port; lappend outputs $port }
    }
}
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}
say "$label: [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $port_cells] cells"

# Print pins with their offset from the mean.
proc list_pins {title entries mean} {
    foreach entry $entries {
        lassign $entry time pin cell
        say [format "    %-9s %7.1f ps (%+6.1f from the mean)  %s (%s)" $title $time [expr {$time - $mean}] $pin $cell]
    }
}

# judge each domain
set figures {}
set failures 0
proc judge {what value limit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    say [format "%s %s %.1f ps, limit %.0f ps %s" $::label $what $value $limit $verdict]
}
proc figure {key value} {
    lappend ::figures [list $key $value]
}

set means {}
foreach name $clock_names {
    set entries [lsort -real -index 0 [dict get $sinks $name]]
    if {![llength $entries]} {
        give_up "$name reaches no register or macro clock pin"
    }
    set flops {}
    set macros 0
    foreach entry $entries {
        if {[lindex $entry 3]} {
            incr macros
        } else {
            lappend flops [lindex $entry 0]
        }
    }
    if {![llength $flops]} {
        give_up "$name reaches no flop"
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    dict set means $name $mean
    set early [lindex $entries 0 0]
    set late [lindex $entries end 0]
    set skew [expr {$late - $early}]
    say [format "%s %s: %d clock pins (%d on SRAMs), arrival %.1f to %.1f ps, mean %.1f ps over the flops" \
        $label $name [llength $entries] $macros $early $late $mean]
    list_pins earliest [lrange $entries 0 [expr {$listed - 1}]] $mean
    list_pins latest [lreverse [lrange $entries end-[expr {$listed - 1}] end]] $mean
    judge "$name skew" $skew $skew_limit
    figure ${name}_${corner}_${mode}_skew_ps [format %.1f $skew]
    figure ${name}_${corner}_${mode}_mean_ps [format %.1f $mean]
    figure ${name}_${corner}_${mode}_clock_pins [llength $entries]

    # measure the port registers against the mean
    set ported {}
    foreach entry $entries {
        lassign $entry time pin cell is_macro instance
        if {!$is_macro && [dict exists $port_cells $instance]} {
            lappend ported [list [expr {abs($time - $mean)}] $pin $cell $time]
        }
    }
    if {![llength $ported]} {
        give_up "no port registers found on $name"
    }
    set ported [lsort -real -decreasing -index 0 $ported]
    set over 0
    foreach entry $ported {
        if {[lindex $entry 0] > $port_limit} {
            incr over
        }
    }
    set worst [lindex $ported 0]
    set worst_offset [expr {[lindex $worst 3] - $mean}]
    say [format "%s %s: %d port registers, worst %+.1f ps from the mean, %d beyond %.0f ps" \
        $label $name [llength $ported] $worst_offset $over $port_limit]
    list_pins port [lmap entry [lrange $ported 0 [expr {$listed - 1}]] {
        list [lindex $entry 3] [lindex $entry 1] [lindex $entry 2]
    }] $mean
    judge "$name port register offset" [lindex $worst 0] $port_limit
    figure ${name}_${corner}_${mode}_port_offset_ps [format %.1f $worst_offset]
    figure ${name}_${corner}_${mode}_port_registers [llength $ported]
    figure ${name}_${corner}_${mode}_port_over_limit $over
}

# compare the mean insertion of the two trees
set gap [expr {[dict get $means $balanced_clock] - [dict get $means $reference_clock]}]
say [format "%s %s mean insertion %.1f ps, %s %.1f ps" $label $balanced_clock [dict get $means $balanced_clock] \
    $reference_clock [dict get $means $reference_clock]]
judge "$balanced_clock insertion against $reference_clock" [expr {abs($gap)}] $balance_limit
figure ${corner}_${mode}_insertion_gap_ps [format %.1f $gap]

# write the figures
set summary [open $out/${corner}_${mode}.txt w]
foreach entry $figures {
    puts $summary [join $entry " "]
}
puts $summary "${corner}_${mode}_failures $failures"
close $summary
say "$label: $failures limits failed"
close $report
exit [expr {$failures ? 1 : 0}]
