# Micromap array block cache, bank partition, 1,050 MHz revision: the project's limits, written from the specification's figures at 952.381 ps
kind = "block"
kit = "asap7"
cells = 52000                  # twice the partition's estimate of 26,000

[limits]
ir_drop_pct = 1.0              # the bank's share of 3% per rail; the top holds 2%

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_32x46 = 2.0

[timing]

# Clocks: functional at 1,050 MHz (952.381 ps, setup uncertainty 3% rounded down), scan shift at 100 MHz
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

# Outline: the cells and the eight SRAMs at the starting utilization of 56%, with the pin strip and margins
[[goal]]
figure = "die_area_um2"
max = 18400
