# courser_rtx: the specification's limits, one flat level in ASAP7

kind = "block"
kit = "asap7"

# Planned size about 82,000 cells; this is a ceiling at twice that.
cells = 164000

# 3% per rail at 1.25 times full-load power, measured at the workload's power.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power counted for IR at full rate.
[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# North edge: requests in, headers out
[[timing.port]]
name = ["req_*", "hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

# South edge: acknowledgments in, completions out
[[timing.port]]
name = ["ack_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.44]

# West end: AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Any other port in func takes the tighter edge budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.44]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Sustained rate: one request and one acknowledgment a cycle, over all connections.
[[goal]]
figure = "bench_sustained_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sustained_acks_per_kcycle"
min = 1000

# NAK at the south input to the first replayed header at the north output.
[[goal]]
figure = "bench_nak_latency_max_cycles"
max = 16

# Outline frozen at the RTL freeze: 62% utilization of the measured area.
[[goal]]
figure = "die_area_um2"
max = 75800
