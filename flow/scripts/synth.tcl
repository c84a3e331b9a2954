# Grouse-CRR synthesis

yosys -import

set kit $::env(FLOW_KIT)
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set lanes $::env(FLOW_LANES)
file mkdir $out

# read cells and macros as black boxes
set seq_lib [glob $kit/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set cell_libs [lsort [glob $kit/lib/asap7sc7p5t_*_SS_*.lib]]
set macro_libs [lsort [glob $kit/lib/fake*.lib]]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# elaborate the RTL
puts "synth: reading [llength $::env(FLOW_RTL_FILES)] RTL files at LANES=$lanes"
set include_args {}
foreach dir $::env(FLOW_RTL_INCLUDES) {
    lappend include_args -I $dir
}
read_slang -j 8 -G LANES=$lanes --top $top {*}$include_args {*}$::env(FLOW_RTL_FILES)
hierarchy -check -top $top

# drop assertions and prints, which have no cells
chformal -remove
yosys delete {t:$print}

# generic synthesis, flat
synth -top $top -flatten -noabc -extra-map +/choices/$::env(FLOW_ADDER).v
opt_clean -purge

# name each flop after the bit it drives
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*_}

# map flops to DFFHQN and inverters
set flop_dont_use {DFFHQx4_ASAP7_75t_L DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*}
set dont_use_args {}
foreach cell $flop_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# map logic to LVT and SLVT
set map_args {}
foreach lib [lsort [glob $kit/map/*.lib]] {
    lappend map_args -liberty $lib
}
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DECAP* *FILLER* TAPCELL* TIE*}
set abc_dont_use {}
foreach cell $logic_dont_use {
    lappend abc_dont_use -dont_use $cell
}
# Keep logic levels in dc2 (-l), because its default rewrites the prefix adders into carry chains.
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash; &get -n; &fraig -x; &put; scorr; dc2 -l; dretime; strash; &get -n; &dch -f; &nf {D}; &put; buffer; upsize {D}; dnsize {D}; stime -p"
close $handle
puts "synth: ABC delay target $::env(FLOW_ABC_DELAY) ps"
abc -script $abc_script -D $::env(FLOW_ABC_DELAY) {*}$map_args -constr $constraint_file {*}$abc_dont_use
opt_clean -purge

# tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# write the netlist and the reports
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out/stat.rpt stat {*}$stat_args

# count cells by threshold voltage
set counts [dict create LVT 0 SLVT 0 macro 0]
set cell_area 0.0
set handle [open $out/stat.rpt r]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell]} {
        continue
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        dict incr counts SLVT $count
    } elseif {[string match *_ASAP7_75t_L $cell]} {
        dict incr counts LVT $count
    } elseif {[string match fake* $cell]} {
        dict incr counts macro $count
        continue
    } else {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
close $handle
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
if {$cells == 0} {
    error "synth: no standard cells counted in $out/stat.rpt"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set handle [open $out/synth.rpt w]
puts $handle "design $top LANES=$lanes"
puts $handle "standard_cells $cells"
puts $handle "macros [dict get $counts macro]"
puts $handle "lvt_cells [dict get $counts LVT]"
puts $handle "slvt_cells [dict get $counts SLVT]"
puts $handle [format "slvt_share_pct %.1f" $share]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
close $handle
set macros [dict get $counts macro]
puts [format "synth: %d cells, %d macros, cell area %.1f um2, SLVT %.1f%%" $cells $macros $cell_area $share]
