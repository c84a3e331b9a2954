# Worst stage-1 paths of each lane

read_db $::env(STAGE_DB)
foreach lib [concat [lsort [glob $::env(STAGE_KIT)/lib/asap7sc7p5t_*_SS_*.lib]] [lsort [glob $::env(STAGE_KIT)/lib/fake*.lib]]] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set block [ord::get_db_block]

# Return the register clock pins below a clock gate, through the tree's buffers.
proc stage_sinks {gate} {
    set sinks {}
    set work [list [[$gate findITerm GCLK] getNet]]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# report each lane's worst path into its stage-1 registers and into the take flag
file delete $::env(STAGE_REPORT)
foreach gate [$block getInsts] {
    if {![regexp {^(u_array\.g_full\.g_lane\\\[(\d)\\\]\.\w+\.u_lane)\.g_gate\\\[1\\\]\.} [$gate getName] -> lane index]} {
        continue
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set pins {}
    foreach inst [stage_sinks $gate] {
        lappend pins [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == D"]
    }
    puts "stage1: lane $index, [llength $pins] stage-1 registers"
    report_checks -to [concat {*}$pins] -path_delay max -digits 1 >> $::env(STAGE_REPORT)
    report_checks -to [get_pins [string map {\\ {}} $lane].u_int64_alu.second_taken_reg/D] -path_delay max -format end \
        -digits 1 >> $::env(STAGE_REPORT)
}
