# Grouse-CRR collective reduction responder, ASAP7, the specification's limits

kind = "block"
kit = "asap7"

# planned size 50,000 instances; ceiling at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop, at 1.1 GHz
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# host clock, divided by two at the clock generator
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.025]

# core clock, 1.1 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# receive stream, west edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.36]

# transmit stream, east edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# host AXI read master, north edge, against the host clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# one reduced 256-bit beat per core cycle
[[goal]]
figure = "bench_throughput_gbps"
min = 281.6

# outline at the starting utilization of 56%, 1.25:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 26200
