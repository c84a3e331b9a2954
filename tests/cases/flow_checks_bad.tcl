# Bad inputs for the flow's stage checks

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]

set case $::env(FLOW_CHECK_CASE)
set sdc $::env(FLOW_SDC)
load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]
puts "case $case: loaded"

# plant one fault and run the check that must catch it
switch $case {
    good {
        read_constraints $sdc
        check_constraints
        check_macros
        check_supplies
    }
    unmatched {
        set bad $out/unmatched.sdc
        set handle [open $bad w]
        puts $handle [string trim [exec cat $sdc]]
        puts $handle "set_input_delay -clock core_clk -max 360 \[get_ports rx_missing_port\]"
        close $handle
        read_constraints $bad
    }
    unconstrained {
        set bad $out/unconstrained.sdc
        set lines [split [exec cat $sdc] "\n"]
        set handle [open $bad w]
        foreach line $lines {
            if {![string match {*set_output_delay*tx_outputs*} $line]} {
                puts $handle $line
            }
        }
        close $handle
        read_constraints $bad
        check_constraints
    }
    rotated_macro {
        set macro [$block findInst u_packetizer.u_header_ram.u_macro]
        $macro setPlacementStatus PLACED
        $macro setOrient R90
        check_macros
    }
    open_supply {
        set cell [lindex [$block getInsts] 100]
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        check_supplies
    }
}
puts "case $case: no check failed"
