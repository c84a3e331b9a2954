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
