# Grouse-CRR functional mode

# Declare both clocks on their ports
create_clock -name core_clk -period 909 -waveform {0 454.5} [get_ports core_clk]
create_clock -name host_clk -period 1818 -waveform {0 909} [get_ports host_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, as in functional operation. Shift paths are timed in their own mode at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10% instead, because their Liberty has only a typical corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Model the board at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Constrain the receive stream
set rx_inputs [get_ports {rx_valid rx_data[*] rx_meta[*] rx_last}]
set_input_delay {*}$core_outside -max 360 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs

# Give rx_ready the transmit budget, the only output budget on core_clk.
set_output_delay {*}$core_outside -max 400 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_ready]

# Constrain the transmit stream
set tx_outputs [get_ports {tx_valid tx_data[*] tx_meta[*] tx_last tx_status[*]}]
set_output_delay {*}$core_outside -max 400 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# Give tx_credit the receive budget, the only input budget on core_clk.
set_input_delay {*}$core_outside -max 360 [get_ports tx_credit]
set_input_delay {*}$core_outside -min 0 [get_ports tx_credit]

# Constrain the host AXI read port
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$host_outside -max 900 $axi_inputs
set_input_delay {*}$host_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_output_delay {*}$host_outside -max 900 $axi_outputs
set_output_delay {*}$host_outside -min 0 $axi_outputs

# Constrain the resets
# Each reset leaves a flop of the reset controller on its own clock and is also sampled by the other domain. Allow
# 360 ps outside, as on the receive stream, so that the crossing keeps 549 ps of the core period inside.
set_input_delay {*}$core_outside -max 360 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$host_outside -max 360 [get_ports host_rst_n]
set_input_delay {*}$host_outside -min 0 [get_ports host_rst_n]

# Constrain the scan ports
# Time a chain's ports against host_clk only when every flop at its ends is on host_clk. Ports of chains not yet
# stitched reach no flop and take core_clk. The ports are idle in this mode but keep the core streams' budgets, so
# that none of them needs an exception.
proc chain_clock {pins} {
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set register [get_cells -quiet -of_objects $pin]
        foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock==1"] {
            foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
        }
    }
    if {[llength $clocks] && [lsort -unique $clocks] eq "host_clk"} { return host_clk }
    return core_clk
}

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -endpoints_only -flat]]
    set outside [expr {$clock eq "host_clk" ? $host_outside : $core_outside}]
    set_input_delay {*}$outside -max 360 $port
    set_input_delay {*}$outside -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -startpoints_only -flat]]
    set outside [expr {$clock eq "host_clk" ? $host_outside : $core_outside}]
    set_output_delay {*}$outside -max 400 $port
    set_output_delay {*}$outside -min 0 $port
}
