# Grouse-CRR extraction

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)

# extract with the kit's rules and the platform's via resistance
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
