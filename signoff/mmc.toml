include = "signoff/mmc.limits.toml"
design = "designs/mmc.json"
patience = 3

[vars]
layout = "build/layout/mmc"
stage = "final"
bank = "build/layout/mmc_bank"

[files]
synth = "build/synth/mmc/mmc.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mmc.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1041.665" }

[[mode]]
name = "shift"
sdc = ["constraints/mmc.shift.sdc"]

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
reason = "core reset, asynchronous at the pin and synchronized in two flops before any logic reads it"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset, asynchronous at the pin and synchronized in two flops before any logic reads it"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the slot registers are 32-bit words, so the two low byte-address bits are ignored"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's own chains after global placement"
