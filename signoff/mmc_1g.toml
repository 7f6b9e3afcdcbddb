# Top level, 1.0 GHz revision: the routed base top after the timing ECO rounds, with the revision's bank
include = "signoff/mmc_1g.limits.toml"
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
# The chip's grid feeds the top's M9 straps through a regular array of points: every second M9
# strap of each rail, every 43.2 um along it, with the VSS rows half a pitch from the VDD rows.
# Each bank draws the power of its own run.
[power]
sources.VDD = [
  ["M9", 21.222, 16.0], ["M9", 64.422, 16.0], ["M9", 107.622, 16.0], ["M9", 150.822, 16.0], ["M9", 194.022, 16.0], ["M9", 237.222, 16.0], ["M9", 280.422, 16.0], ["M9", 323.622, 16.0],
  ["M9", 366.822, 16.0], ["M9", 410.022, 16.0], ["M9", 453.222, 16.0], ["M9", 496.422, 16.0], ["M9", 539.622, 16.0], ["M9", 582.822, 16.0], ["M9", 626.022, 16.0], ["M9", 669.222, 16.0],
  ["M9", 21.222, 59.2], ["M9", 64.422, 59.2], ["M9", 107.622, 59.2], ["M9", 150.822, 59.2], ["M9", 194.022, 59.2], ["M9", 237.222, 59.2], ["M9", 280.422, 59.2], ["M9", 323.622, 59.2],
  ["M9", 366.822, 59.2], ["M9", 410.022, 59.2], ["M9", 453.222, 59.2], ["M9", 496.422, 59.2], ["M9", 539.622, 59.2], ["M9", 582.822, 59.2], ["M9", 626.022, 59.2], ["M9", 669.222, 59.2],
  ["M9", 21.222, 102.4], ["M9", 64.422, 102.4], ["M9", 107.622, 102.4], ["M9", 150.822, 102.4], ["M9", 194.022, 102.4], ["M9", 237.222, 102.4], ["M9", 280.422, 102.4], ["M9", 323.622, 102.4],
  ["M9", 366.822, 102.4], ["M9", 410.022, 102.4], ["M9", 453.222, 102.4], ["M9", 496.422, 102.4], ["M9", 539.622, 102.4], ["M9", 582.822, 102.4], ["M9", 626.022, 102.4], ["M9", 669.222, 102.4],
  ["M9", 21.222, 145.6], ["M9", 64.422, 145.6], ["M9", 107.622, 145.6], ["M9", 150.822, 145.6], ["M9", 194.022, 145.6], ["M9", 237.222, 145.6], ["M9", 280.422, 145.6], ["M9", 323.622, 145.6],
  ["M9", 366.822, 145.6], ["M9", 410.022, 145.6], ["M9", 453.222, 145.6], ["M9", 496.422, 145.6], ["M9", 539.622, 145.6], ["M9", 582.822, 145.6], ["M9", 626.022, 145.6], ["M9", 669.222, 145.6],
  ["M9", 21.222, 188.8], ["M9", 64.422, 188.8], ["M9", 107.622, 188.8], ["M9", 150.822, 188.8], ["M9", 194.022, 188.8], ["M9", 237.222, 188.8], ["M9", 280.422, 188.8], ["M9", 323.622, 188.8],
  ["M9", 366.822, 188.8], ["M9", 410.022, 188.8], ["M9", 453.222, 188.8], ["M9", 496.422, 188.8], ["M9", 539.622, 188.8], ["M9", 582.822, 188.8], ["M9", 626.022, 188.8], ["M9", 669.222, 188.8],
  ["M9", 21.222, 232.0], ["M9", 64.422, 232.0], ["M9", 107.622, 232.0], ["M9", 150.822, 232.0], ["M9", 194.022, 232.0], ["M9", 237.222, 232.0], ["M9", 280.422, 232.0], ["M9", 323.622, 232.0],
  ["M9", 366.822, 232.0], ["M9", 410.022, 232.0], ["M9", 453.222, 232.0], ["M9", 496.422, 232.0], ["M9", 539.622, 232.0], ["M9", 582.822, 232.0], ["M9", 626.022, 232.0], ["M9", 669.222, 232.0],
  ["M9", 21.222, 275.2], ["M9", 64.422, 275.2], ["M9", 107.622, 275.2], ["M9", 150.822, 275.2], ["M9", 194.022, 275.2], ["M9", 237.222, 275.2], ["M9", 280.422, 275.2], ["M9", 323.622, 275.2],
  ["M9", 366.822, 275.2], ["M9", 410.022, 275.2], ["M9", 453.222, 275.2], ["M9", 496.422, 275.2], ["M9", 539.622, 275.2], ["M9", 582.822, 275.2], ["M9", 626.022, 275.2], ["M9", 669.222, 275.2],
  ["M9", 21.222, 318.4], ["M9", 64.422, 318.4], ["M9", 107.622, 318.4], ["M9", 150.822, 318.4], ["M9", 194.022, 318.4], ["M9", 237.222, 318.4], ["M9", 280.422, 318.4], ["M9", 323.622, 318.4],
  ["M9", 366.822, 318.4], ["M9", 410.022, 318.4], ["M9", 453.222, 318.4], ["M9", 496.422, 318.4], ["M9", 539.622, 318.4], ["M9", 582.822, 318.4], ["M9", 626.022, 318.4], ["M9", 669.222, 318.4],
]
sources.VSS = [
  ["M9", 32.022, 37.6], ["M9", 75.222, 37.6], ["M9", 118.422, 37.6], ["M9", 161.622, 37.6], ["M9", 204.822, 37.6], ["M9", 248.022, 37.6], ["M9", 291.222, 37.6], ["M9", 334.422, 37.6],
  ["M9", 377.622, 37.6], ["M9", 420.822, 37.6], ["M9", 464.022, 37.6], ["M9", 507.222, 37.6], ["M9", 550.422, 37.6], ["M9", 593.622, 37.6], ["M9", 636.822, 37.6],
  ["M9", 32.022, 80.8], ["M9", 75.222, 80.8], ["M9", 118.422, 80.8], ["M9", 161.622, 80.8], ["M9", 204.822, 80.8], ["M9", 248.022, 80.8], ["M9", 291.222, 80.8], ["M9", 334.422, 80.8],
  ["M9", 377.622, 80.8], ["M9", 420.822, 80.8], ["M9", 464.022, 80.8], ["M9", 507.222, 80.8], ["M9", 550.422, 80.8], ["M9", 593.622, 80.8], ["M9", 636.822, 80.8],
  ["M9", 32.022, 124.0], ["M9", 75.222, 124.0], ["M9", 118.422, 124.0], ["M9", 161.622, 124.0], ["M9", 204.822, 124.0], ["M9", 248.022, 124.0], ["M9", 291.222, 124.0], ["M9", 334.422, 124.0],
  ["M9", 377.622, 124.0], ["M9", 420.822, 124.0], ["M9", 464.022, 124.0], ["M9", 507.222, 124.0], ["M9", 550.422, 124.0], ["M9", 593.622, 124.0], ["M9", 636.822, 124.0],
  ["M9", 32.022, 167.2], ["M9", 75.222, 167.2], ["M9", 118.422, 167.2], ["M9", 161.622, 167.2], ["M9", 204.822, 167.2], ["M9", 248.022, 167.2], ["M9", 291.222, 167.2], ["M9", 334.422, 167.2],
  ["M9", 377.622, 167.2], ["M9", 420.822, 167.2], ["M9", 464.022, 167.2], ["M9", 507.222, 167.2], ["M9", 550.422, 167.2], ["M9", 593.622, 167.2], ["M9", 636.822, 167.2],
  ["M9", 32.022, 210.4], ["M9", 75.222, 210.4], ["M9", 118.422, 210.4], ["M9", 161.622, 210.4], ["M9", 204.822, 210.4], ["M9", 248.022, 210.4], ["M9", 291.222, 210.4], ["M9", 334.422, 210.4],
  ["M9", 377.622, 210.4], ["M9", 420.822, 210.4], ["M9", 464.022, 210.4], ["M9", 507.222, 210.4], ["M9", 550.422, 210.4], ["M9", 593.622, 210.4], ["M9", 636.822, 210.4],
  ["M9", 32.022, 253.6], ["M9", 75.222, 253.6], ["M9", 118.422, 253.6], ["M9", 161.622, 253.6], ["M9", 204.822, 253.6], ["M9", 248.022, 253.6], ["M9", 291.222, 253.6], ["M9", 334.422, 253.6],
  ["M9", 377.622, 253.6], ["M9", 420.822, 253.6], ["M9", 464.022, 253.6], ["M9", 507.222, 253.6], ["M9", 550.422, 253.6], ["M9", 593.622, 253.6], ["M9", 636.822, 253.6],
  ["M9", 32.022, 296.8], ["M9", 75.222, 296.8], ["M9", 118.422, 296.8], ["M9", 161.622, 296.8], ["M9", 204.822, 296.8], ["M9", 248.022, 296.8], ["M9", 291.222, 296.8], ["M9", 334.422, 296.8],
  ["M9", 377.622, 296.8], ["M9", 420.822, 296.8], ["M9", 464.022, 296.8], ["M9", 507.222, 296.8], ["M9", 550.422, 296.8], ["M9", 593.622, 296.8], ["M9", 636.822, 296.8],
]

# The revision's hardened bank, placed eight times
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
reason = "core reset, cleared with the pin and released through three synchronizer flops before any logic reads it"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset, cleared with the pin and released through two synchronizer flops before any logic reads it"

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
