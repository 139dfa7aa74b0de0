# ranohira_dsp_low_power: limits from the specification, those of the 120 MHz block with a power target
kind = "block"
kit = "ihp-sg13g2"
# Synthesized cells: a ceiling at twice the estimate of about 29,000
cells = 58000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clock drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Functional interfaces
[[timing.port]]
name = ["sample_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload throughput
[[goal]]
figure = "bench_macs_per_cycle"
min = 3.6

# Outline fixed at RTL freeze: 1631.04 x 1164.24 um, 1.4 : 1 at 53 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 1898900
max = 1898945

# Power on the released workload run, at the typical corner, over the whole run
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

# Release 1.0 less 10 %: 13.23 mW and 246.2 nJ in run r08
[[goal]]
figure = "power_mw"
max = 11.9

[[goal]]
figure = "workload_energy_nj"
max = 221.6

# The whole workload run, as in run r08 (18.61 us): a narrower window fails
[[goal]]
figure = "workload_ns"
min = 18400
max = 18800
