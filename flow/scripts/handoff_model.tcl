# Grouse-CRR timing model, one corner

set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set tag [string tolower $corner]
set_thread_count 3
suppress_message STA 1212
file mkdir $work
source [file join [file dirname [info script]] handoff_ports.tcl]

# read the corner's cells, the SRAMs' typical view and the final database
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
puts "handoff: $corner, read $::env(HANDOFF_DB) and [llength $::env(HANDOFF_LIBS)] Liberty files"

# drop the board's driving cell from the functional constraints
# write_timing_model adds the clock port's driving cell to every arc, so the model is written without it.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "handoff: $::env(HANDOFF_SDC) sets a driving cell in a form that this script does not remove"
}
set sdc $work/${tag}_func_undriven.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "handoff: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $sdc"

# read the constraints against the built tree, then the corner's parasitics
# The SPEF comes after the SDC, because OpenSTA times a port load set after the SPEF wrongly.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $corner parasitics from $::env(HANDOFF_SPEF)"

# write the model as the tool makes it, without the derates
write_timing_model -library_name grouse_crr_$tag -cell_name grouse_crr $work/${tag}_underated.lib
puts "handoff: wrote $work/${tag}_underated.lib"

# read the parasitics again before timing the ports
# The timer reduces a net's parasitics once, with the load that it has then, and write_timing_model times the block
# with the port loads set aside. Without a new read, every output net keeps that reduction without its load.
read_spef $::env(HANDOFF_SPEF)

# time the ports on the flat netlist
write_group_slacks $work/${tag}_flat.tsv

# restate the port delays for the wrapper around the model
# The port delays count from a register's clock pin inside the block, which the model does not have. Each is
# rewritten as a plain delay on the clock with that pin's arrival at this corner added, the late arrival to a -max
# delay and the early one to a -min delay, as the timer takes them.
write_sdc -no_timestamp $work/${tag}_flat.sdc
set handle [open $work/${tag}_flat.sdc]
set lines [split [read $handle] "\n"]
close $handle
set wrapper {}
set rewritten 0
foreach line $lines {
    # Leave out the SRAM derates, whose cells are inside the model.
    if {[regexp {^current_design } $line] || [regexp {get_lib_cells} $line]} {
        continue
    }
    if {[regexp {reference_pin} $line]} {
        set pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$}
        if {![regexp $pattern $line -> command value clock bound pin ports]} {
            error "handoff: cannot restate the port delay in: $line"
        }
        set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
        set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        set line [format "%s %.4f %s -%s -add_delay %s" $command $delay $clock $bound $ports]
        incr rewritten
    }
    lappend wrapper $line
}
set handle [open $work/${tag}_wrapper.sdc w]
puts $handle [join $wrapper "\n"]
close $handle
puts "handoff: restated $rewritten port delays in $work/${tag}_wrapper.sdc"

# list the early and late arrival at each output with its load and without derates
# The derated delays below take the derates from the flat constraints' file.
unset_timing_derate
set handle [open $work/${tag}_arrivals.tsv w]
puts $handle "port\ttransition\tclock\tearly_ps\tlate_ps"
foreach port [get_ports -filter "direction == output"] {
    foreach transition {rise fall} {
        set row [list [get_full_name $port] $transition]
        foreach delay {min max} {
            set path [lindex [find_timing_paths -${transition}_to $port -path_delay $delay] 0]
            if {$path eq ""} {
                break
            }
            set clock [get_property [get_property $path startpoint_clock] name]
            if {$delay eq "min"} {
                lappend row $clock
            } elseif {$clock ne [lindex $row 2]} {
                error "handoff: the early and late paths to [get_full_name $port] start on different clocks"
            }
            lappend row [format %.4f [get_property [lindex [get_property $path points] end] arrival]]
        }
        if {[llength $row] == 5} {
            puts $handle [join $row "\t"]
        }
    }
}
close $handle
puts "handoff: wrote $work/${tag}_arrivals.tsv"

# write the block's delays with the port loads, and again without them as write_timing_model sees the block
write_sdf -digits 4 -no_timestamp -no_version $work/${tag}.sdf
set_load 0 [all_outputs]
read_spef $::env(HANDOFF_SPEF)
write_sdf -digits 4 -no_timestamp -no_version $work/${tag}_unloaded.sdf
puts "handoff: wrote $work/${tag}.sdf and $work/${tag}_unloaded.sdf"

# write the model again from delays with the constraints' derates applied
# write_timing_model sets the derates aside, and the chip's derates reach the model's delay arcs but not its
# setup and hold arcs. The input checks are therefore taken from a model written from delays derated beforehand,
# and the clock-to-output arcs from the one without, for the chip to derate.
set derate [file join [file dirname [info script]] handoff_sdf_derate.py]
puts [exec python3 $derate $work/${tag}.sdf $work/${tag}_derated.sdf --sdc $work/${tag}_flat.sdc]
read_sdf $work/${tag}_derated.sdf
write_timing_model -library_name grouse_crr_$tag -cell_name grouse_crr $work/${tag}_derated.lib
puts "handoff: wrote $work/${tag}_derated.lib"

# join the derated checks to the model, with its outputs on the late arrivals
set merge [file join [file dirname [info script]] handoff_model_merge.py]
puts [exec python3 $merge $work/${tag}_underated.lib $work/${tag}_derated.lib $::env(HANDOFF_LIB) \
    --arrivals $work/${tag}_arrivals.tsv --bound late --sdc $work/${tag}_flat.sdc]

# write the model for minimum delays from the early delays
# write_timing_model takes every clock-to-output arc from the late analysis, so one model would time hold with late
# delays. The delays without port loads are read once more with each early value in the late place too, and this
# model's arcs are then the early ones, without derates as in the other model. The min model is the other model with
# these arcs in place of its own, so that the two differ in nothing else.
puts [exec python3 $derate $work/${tag}_unloaded.sdf $work/${tag}_early.sdf --early]
read_sdf $work/${tag}_early.sdf
write_timing_model -library_name grouse_crr_${tag}_min -cell_name grouse_crr $work/${tag}_early.lib
puts "handoff: wrote $work/${tag}_early.lib"

# copy the model with these clock-to-output arcs, put on the early arrivals
puts [exec python3 $merge $::env(HANDOFF_LIB) $work/${tag}_early.lib $::env(HANDOFF_MIN_LIB) --take outputs \
    --library grouse_crr_${tag}_min --arrivals $work/${tag}_arrivals.tsv --bound early --sdc $work/${tag}_flat.sdc]
