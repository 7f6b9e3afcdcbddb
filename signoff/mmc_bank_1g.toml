# Bank partition, 1.0 GHz revision: the routed base bank after the timing ECO rounds
include = "signoff/mmc_bank_1g.limits.toml"
design = "designs/mmc_bank.json"

[vars]
layout = "build/layout/mmc_bank_1g"
base = "build/layout/mmc_bank"
stage = "final"

[files]
synth = "build/synth/mmc_bank/mmc_bank.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mmc_bank.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mmc_bank.shift.sdc"]

# Power
# The workload runs at the revision's period, since the bench's default is the base's.
[power]
workload = "test=workload +period_ns=1.0"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Port budgets
# Every bank port is registered at its pin, and the top spends most of the crossbar cycle on wire, arbiter and mux,
# so 70% of the period lies outside the bank on both sides. The earliest arrivals and the outputs' hold
# requirements are the SDC's, per interface, the same in both modes.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.055, 0.7]
output_ns = [0.020, 0.7]

[[timing.port]]
name = ["rsp_credit", "cfg_*"]
modes = ["func"]
input_ns = [0.04, 0.7]

[[timing.port]]
name = ["miss_credit"]
modes = ["func"]
input_ns = [0.02, 0.7]

[[timing.port]]
name = ["fill_valid", "fill_entry*", "fill_data*"]
modes = ["func"]
input_ns = [0.005, 0.7]

[[timing.port]]
name = ["acc_out_credit_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["fill_credit"]
modes = ["func"]
output_ns = [0.01, 0.7]

[[timing.port]]
name = ["acc_in_free_*", "acc_out_valid", "acc_out_bank*", "acc_out_data*", "rsp_valid", "rsp_data*", "miss_valid", "miss_data*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.055, 5.0]
output_ns = [0.020, 5.0]

[[timing.port]]
name = ["rsp_credit", "cfg_*"]
modes = ["shift"]
input_ns = [0.04, 5.0]

[[timing.port]]
name = ["miss_credit"]
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = ["fill_valid", "fill_entry*", "fill_data*"]
modes = ["shift"]
input_ns = [0.005, 5.0]

[[timing.port]]
name = ["acc_out_credit_*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["fill_credit"]
modes = ["shift"]
output_ns = [0.01, 5.0]

[[timing.port]]
name = ["acc_in_free_*", "acc_out_valid", "acc_out_bank*", "acc_out_data*", "rsp_valid", "rsp_data*", "miss_valid", "miss_data*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's core reset, cleared with the pin and released through the bank's own two synchronizer flops"

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_data[104]", "cfg_data[107]"]
reason = "bit 107 of the shadow write is spare, and bit 104 is the slot's enable, which only the top reads since a disabled slot's lookups never reach a bank"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the four chains after global placement"

# Frozen since the base
# The rounds resize, swap Vt, add or remove data buffers and move cells, so the netlist and
# the placement may differ from the base, but not its logic, ports, pins or clock tree.
[frozen]
start = "$base/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
