include = "signoff/grouse_crr.limits.toml"
name = "grouse_crr_eco"
design = "build/eco/design.json"
patience = 4

# host_clk is core_clk divided by two at the clock generator, with their edges aligned, so crossings between them
# are timed as synchronous paths in the SDC.
related_clocks = [["core_clk", "host_clk"]]

# Release 1.2 is release 1.1 with FP64 minimum and maximum, made as a functional ECO on release 1.1's final database.
# The patched sources are a copy under build/eco/src, made by make eco-src, and files.synth is the netlist synthesized
# from them, so that equivalence proves the layout against the new RTL.
[files]
synth = "build/eco/synth/grouse_crr.v"
odb = "build/eco/final/grouse_crr.odb"
gds = "build/eco/final/grouse_crr.gds"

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

# everything but the copied cones and their routing stays as release 1.1 left it
[frozen]
start = "build/flow/final/grouse_crr.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_40808_", "_67295_", "_67297_", "_67298_", "_67299_", "_67399_", "_67488_", "_67489_", "_67490_", "_67491_",
    "_67504_", "_67618_", "_67619_", "_67620_", "_67621_", "_67622_", "_67623_", "_67624_", "_67638_", "_67803_",
    "_67804_", "_67805_", "_67806_", "_67807_", "_67808_", "_67809_", "_67822_", "_67888_", "_67889_", "_67890_",
    "_67891_", "_67892_", "_67893_", "_67894_", "_68713_", "_68714_", "_68715_", "_68716_", "_68717_", "_68718_",
    "_68719_", "_68973_", "_68974_", "_68975_", "_68976_", "_68977_", "_68978_", "_68979_", "_68980_", "_68981_",
    "_68982_", "_68983_", "_68984_", "_68985_", "_68986_", "_68987_", "_68988_", "_68989_", "_68990_", "_68991_",
    "_68992_", "_68993_", "_68994_", "_68995_", "_68996_", "_68997_", "_68998_", "_68999_", "_69000_", "_69001_",
    "_69002_", "_69003_", "_69004_", "_69005_", "_69006_", "_69007_", "_69008_", "_69009_", "_69010_", "_69011_",
    "_69012_", "_69013_", "_69014_", "_69015_", "_69016_", "_69017_", "_69018_", "_69019_", "_69020_", "_69021_",
    "_69022_", "_69023_", "_69024_", "_69025_", "hold10210", "hold9915"
]
reason = """The excepted cells are the gates and hold buffers that fed only the changed registers' old D inputs in release \
1.1. The ECO moves those inputs to the copied cones, so the cells drive nothing and are removed (eco/scripts/eco_function.tcl \
lists them in removed_cells.txt)."""

# ECO goals, derived in the specification (Release 1.2 as a functional ECO)
# The cones of the 266 changed registers hold 2,525 cells with 581 inputs.
[[goal]]
figure = "cells_added"
max = 5050

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4170
