include = "signoff/grouse_crr.limits.toml"
design = "design.json"
patience = 4

# host_clk is core_clk divided by two at the clock generator, with their edges aligned, so crossings between them
# are timed as synchronous paths in the SDC.
related_clocks = [["core_clk", "host_clk"]]

[files]
synth = "build/flow/synth/grouse_crr.v"
odb = "build/flow/final/grouse_crr.odb"
gds = "build/flow/final/grouse_crr.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/grouse_crr_func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/grouse_crr_shift.sdc"]

# context words A and B, two macros for each operation parity
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# result headers and configuration read data
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# operand staging banks
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]"]
reason = "every host read is one aligned 256-byte INCR burst of four 64-byte beats"

[[allow]]
what = "constant_output"
names = ["tx_status[3]"]
reason = "the status codes are 0 to 6, so the top bit of the 4-bit status field is always zero"

# receive ready and transmit credit take the core streams' budgets
[[timing.port]]
name = "rx_ready"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "tx_credit"
input_ns = [0.0, 0.36]

# resets, each from a flop of the reset controller on its own clock
[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.36]

# scan ports, against the clock of their chain
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]

# functional budgets kept in shift mode
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# board side of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# power from the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
