# Functional constraints with host_clk late at its pin

# Delay host_clk by 600 ps against core_clk, far beyond what the crossings allow.
source [file join [file dirname [info script]] ../../constraints/grouse_crr_func.sdc]
set_clock_latency -source 600 [get_clocks host_clk]
