# Grouse-CRR fill and final views

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(FLOW_THREADS)

load_checkpoint $::env(FLOW_IN)
set block [ord::get_db_block]

# fill every row
# Decap cells come first, so that the supply gets what charge the empty sites can hold. Each Vt has its own fill
# cells, which the placer matches to the neighbours' implant.
set fill_masters {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# check that no net shares its name with a cell
# A netlist reader refuses a net and a cell of one name, so sign-off could not read the netlist.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "final: net [$net getName] has the name of a cell"
    }
}

# write the views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_pg.v
puts "stage: wrote $out/$top.odb"

# extract the wires for the project's own checks
# The kit has one set of extraction rules, so the same parasitics serve every corner.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/$top.spef

# count the cells
set fill 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        incr fill
    } elseif {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
set handle [open $out/final.rpt w]
puts $handle "instances $cells"
puts $handle "fill_cells $fill"
close $handle
puts "final: $cells cells and $fill fill cells"

# draw the routed layout
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/final.png
