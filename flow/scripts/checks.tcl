# Stage checks

# Read an SDC and fail on any object that it names but doesn't find.
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        error "checks: no SDC at $sdc"
    }
    tee -variable messages [list read_sdc $sdc]
    set missing [regexp -all -line {(?i)(not found|no .* matched|matches nothing)} $messages]
    if {$missing > 0} {
        error "checks: $missing constraint(s) in $sdc match nothing"
    }
    puts "checks: read $sdc"
}

# Fail on unconstrained endpoints and other set-up problems.
proc check_constraints {} {
    set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
    tee -quiet -variable messages [list check_setup -verbose {*}$checks]
    if {[regexp -nocase {warning|error|unconstrained} $messages]} {
        error "checks: timing set-up is incomplete"
    }
    tee -quiet -variable messages {report_checks -unconstrained -format end -group_path_count 10}
    if {[regexp -nocase {unconstrained} $messages]} {
        error "checks: unconstrained endpoints remain"
    }
    puts "checks: every endpoint is constrained"
}

# Check that every macro is placed legally.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "checks: macro $name is not placed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            error "checks: macro $name is rotated ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            error "checks: macro $name is off the manufacturing grid"
        }
        lappend macros $inst
    }
    if {[llength $macros] == 0} {
        error "checks: no macros found"
    }

    # Channels between facing macros must be abutting or at least 15 um wide.
    set channel [ord::microns_to_dbu 15.0]
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {$gap_x < 0 && $gap_y < 0} {
                error "checks: macros [$first getName] and [$second getName] overlap"
            }
            foreach gap [list $gap_x $gap_y] other [list $gap_y $gap_x] {
                if {$other < 0 && $gap > 0 && $gap < $channel} {
                    set width [ord::dbu_to_microns $gap]
                    error "checks: channel of $width um between [$first getName] and [$second getName]"
                }
            }
        }
    }
    puts "checks: [llength $macros] macros placed legally"
}

# Check that every supply pin reaches its net and the grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open > 0} {
        error "checks: $open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "checks: every supply pin is connected"
}
