# Bad input for the clock check: one late leaf net

set good $::env(CLOCKS_GOOD)
set bad $::env(CLOCKS_BAD)
set kit build/flow/kit
set stages 3
set delay_cell HB4xp67_ASAP7_75t_L

foreach lib [concat [lsort [glob $kit/lib/asap7sc7p5t_*_SS_*.lib]] [lsort [glob $kit/lib/fake*.lib]]] {
    read_liberty $lib
}
read_db $good
set block [ord::get_db_block]

# find the leaf net that clocks the most AXI read data registers
# The host tree meets every limit on the good database, so the fault stands out there.
set counts {}
foreach pin [get_fanout -from [get_ports axi_rdata*] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
        continue
    }
    set flop [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    dict incr counts [[$clock_pin getNet] getName]
}
if {![dict size $counts]} {
    error "clocks_late_leaf: no register behind axi_rdata"
}
set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
set net [$block findNet $leaf]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    error "clocks_late_leaf: $leaf has no driving cell"
}
lassign [$driver getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
puts "clocks_late_leaf: $leaf clocks [dict get $counts $leaf] AXI read data registers, driven by [$driver getName]"

# delay the leaf with a chain of delay cells
# Each cell is inserted right after the leaf's present driver and drives the leaf net, so the loads stay on it.
for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -net $leaf -buffer_cell $delay_cell -location $location -buffer_name clocks_late \
        -net_name clocks_late_net
}
set loads {}
foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
}
puts "clocks_late_leaf: $stages $delay_cell cells inserted ahead of [llength $loads] clock pins"
puts "clocks_late_leaf: delayed [join $loads]"

file mkdir [file dirname $bad]
write_db $bad
puts "clocks_late_leaf: wrote $bad"
