# Top level, 1.0 GHz revision: the routed base top after the timing ECO rounds, with the revision's bank
include = ["signoff/mmc_1g.limits.toml", "signoff/mmc.bumps.toml"]
design = "designs/mmc.json"
patience = 3

[vars]
layout = "build/layout/mmc_1g"
base = "build/layout/mmc"
stage = "final"
bank = "build/layout/mmc_bank_1g"

[files]
synth = "build/synth/mmc/mmc.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mmc.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mmc.shift.sdc"]

# Power
# The chip feeds the block through its bump pads (integration notes, section Power), whose
# feed points on the M9 straps are generated into the included file, as in the base. Each
# bank draws the power of its own run. The workload runs at the revision's period, since
# the bench's default is the base's.
[power]
workload = "test=workload +period_ns=1.0"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Hardened bank, placed eight times
[[macro]]
name = "mmc_bank"
lef = "$bank/views/mmc_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/views/mmc_bank_SS.lib", typical = "$bank/views/mmc_bank_TT.lib", fast = "$bank/views/mmc_bank_FF.lib" }

# SRAM macros inside the banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, cleared with the pin and released through three synchronizer flops; the clk logic reads the last stage and resets again at every edge of the reset, and the AXI slave reads it only through a two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset, cleared with the pin and released through two synchronizer flops; the AXI slave reads the last stage and resets again at every edge of the reset, and the slot registers read the command that it drops only through a two-flop synchronizer on clk"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the slot registers are 32-bit words, so the two low byte-address bits are ignored"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's own chains after global placement"

# Frozen since the base
# As in the bank: the rounds may change sizes, Vt, data buffers and places, and nothing else.
# The banks are macros here, which the count of changed instances allows no change to.
[frozen]
start = "$base/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
