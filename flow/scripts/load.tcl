# Stage set-up

set_thread_count 8
suppress_message STA 1212
set kit $::env(FLOW_KIT)
set rules $::env(FLOW_RULES)
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
file mkdir $out

source [file join [file dirname [info script]] checks.tcl]

# read the views
proc read_views {with_lef} {
    global kit
    if {$with_lef} {
        read_lef $kit/lef/asap7_tech_1x_201209.lef
        foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*.lef]] {
            read_lef $lef
        }
        foreach lef [lsort [glob $kit/lef/fake*.lef]] {
            read_lef $lef
        }
    }
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_SS_*.lib]] {
        read_liberty $lib
    }
    foreach lib [lsort [glob $kit/lib/fake*.lib]] {
        read_liberty $lib
    }
}

# area of a master in um2
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# load the previous stage
proc load_checkpoint {odb} {
    read_views 0
    read_db $odb
    puts "stage: loaded $odb"
}

# write this stage's checkpoint
proc save_checkpoint {name} {
    global out
    write_db $out/$name.odb
    puts "stage: wrote $out/$name.odb"
}

# give the cut layers the platform's via resistance
# The technology LEF has none, so the extractor would count every via as a short.
proc set_via_resistance {} {
    set handle [open $::env(FLOW_PLATFORM)/setRC.tcl]
    set vias 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
            incr vias
        }
    }
    close $handle
    if {$vias == 0} {
        error "extract: no via resistance found in $::env(FLOW_PLATFORM)/setRC.tcl"
    }
    puts "extract: $vias cut layers given the platform's via resistance"
}

# drop every instance's pin access, so that the next detailed route finds it afresh
proc clear_pin_access {} {
    set block [ord::get_db_block]
    set sets 0
    foreach inst [$block getInsts] {
        set sets [expr {max($sets, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < $sets} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}
