# Clock-pin slew report, one corner

set db_file $::env(SLEW_DB)
set spef_file $::env(SLEW_SPEF)
set sdc_file $::env(SLEW_SDC)
set corner $::env(SLEW_CORNER)
set libs $::env(SLEW_LIBS)
set report_file $::env(SLEW_REPORT)
set bounds {55.0 60.0}

suppress_message STA 1212
foreach path [concat $libs [list $db_file $spef_file $sdc_file]] {
    if {![file readable $path]} {
        puts "report_clock_slew: ERROR can't read $path"
        exit 2
    }
}

# read the design with its parasitics
foreach lib $libs {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# measure every clock pin of a flop, clock gate and macro
set worst 0.0
set worst_pin ""
set total 0
set listed {}
array set over {}
foreach bound $bounds {
    set over($bound) 0
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        lappend listed [format "%s %.2f" $name $slew]
        incr total
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        foreach bound $bounds {
            if {$slew > $bound} {
                incr over($bound)
            }
        }
    }
}
if {$total == 0} {
    puts "report_clock_slew: ERROR no clock pins found"
    exit 2
}

set handle [open $report_file w]
puts $handle "corner $corner"
puts $handle "clock_pins $total"
puts $handle [format "worst_slew_ps %.1f %s" $worst $worst_pin]
foreach bound $bounds {
    puts $handle "pins_over_${bound}_ps $over($bound)"
}
close $handle
if {[info exists ::env(SLEW_PINS)]} {
    set handle [open $::env(SLEW_PINS) w]
    puts $handle [join $listed "\n"]
    close $handle
}
puts [format "report_clock_slew: %s, %d clock pins, worst %.1f ps at %s, %d over 55 ps, %d over 60 ps" $corner $total \
    $worst $worst_pin $over(55.0) $over(60.0)]
