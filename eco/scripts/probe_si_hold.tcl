# Grouse-CRR probe of the hold repair on scan inputs
#
# Reads a final database with sign-off's extraction of each corner, lists the scan-input (SI) hold endpoints under the repair's 8 ps margin
# at FF, and runs the hold repair on it as the flow does, with the resizer's journal printed, so that its insertions
# and roll-backs can be counted from the log. Nothing is written back: this reads why the repair leaves these
# endpoints under the margin.

source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(FLOW_THREADS)

define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${tag}_*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach lib [lsort [glob $kit/lib/fake*.lib]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $kit/openroad/setRC.tcl
source $rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
estimate_parasitics -placement
# each corner's own parasitics, as sign-off reads them: one file for both left fast-corner hold off
read_spef -corner ss $::env(PROBE_SPEF_SS)
read_spef -corner ff $::env(PROBE_SPEF_FF)

# list the SI endpoints under the margin at FF
proc si_endpoints {label} {
    set count 0
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max 8 -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[string match */SI $pin]} {
            incr count
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    puts [format "probe: %s, %d SI endpoints under 8 ps of hold at FF, worst %.1f ps" $label $count \
        [expr {$count ? $worst : 0}]]
}
si_endpoints "extracted"

# run the flow's hold repair with the journal and each endpoint's attempt printed
# The resizer re-estimates a changed net from its placement, so an attempt is judged on estimated wires against
# extracted ones elsewhere.
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_debug_level RSZ journal 1
set_debug_level RSZ repair_hold 4
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_debug_level RSZ journal 0
set_debug_level RSZ repair_hold 0
si_endpoints "after the repair, in the session"
