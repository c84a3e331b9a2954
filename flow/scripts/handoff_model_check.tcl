# Grouse-CRR timing model against its wrapper, one corner

set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set tag [string tolower $corner]
sta::set_thread_count 3
source [file join [file dirname [info script]] handoff_ports.tcl]

# read the model, and the model for minimum delays when one is given
# Without the second model the late clock-to-output arcs time hold too, as a chip that reads only one model would.
if {[info exists ::env(HANDOFF_MIN_LIB)] && $::env(HANDOFF_MIN_LIB) ne ""} {
    read_liberty -max $::env(HANDOFF_LIB)
    read_liberty -min $::env(HANDOFF_MIN_LIB)
    set models "$::env(HANDOFF_LIB) and -min $::env(HANDOFF_MIN_LIB)"
    set table $work/${tag}_model.tsv
} else {
    read_liberty $::env(HANDOFF_LIB)
    set models $::env(HANDOFF_LIB)
    set table $work/${tag}_model_late.tsv
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design grouse_crr_wrapper
puts "handoff: $corner, grouse_crr_wrapper linked to $models"

# read the port constraints restated by the flat session
read_sdc $work/${tag}_wrapper.sdc
if {[llength [all_clocks]] != 2} {
    error "handoff: expected core_clk and host_clk in $work/${tag}_wrapper.sdc, found [llength [all_clocks]] clocks"
}

# time the ports through the model
write_group_slacks $table
