# Micromap array block cache, top level, 1,050 MHz revision: the project's limits, written from the specification's figures at 952.381 ps
kind = "block"
kit = "asap7"
cells = 38000                  # twice the top level's own estimate of 19,000
related_clocks = [["clk", "axi_clk"]]   # the AXI4-Lite clock is synchronous, at half rate

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; each bank holds 1%

[routing]
top_layer = "M7"

[timing]

# Clocks: functional at 1,050 MHz (952.381 ps), AXI4-Lite at half rate, scan shift at 100 MHz;
# setup uncertainties of 3% and 6% of the core period, rounded down
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.904762
uncertainty_ns = [0.008, 0.0571428]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952381
uncertainty_ns = [0.008, 0.0285714]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Request and response ports: 40% of the period outside
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Memory fabric: 50% of the period outside
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AXI4-Lite: 50% of the axi_clk period outside
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Other synchronous ports
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput on all-hit streams spread across banks, and the all-hit latency without contention
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.8

[[goal]]
figure = "bench_hit_latency_cycles"
max = 20

# Outline: four bank columns with channels of at most 10 um and 5 um edges, in a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 232000
