# Timing ECO of one level: the level's settings, its database and its views at SS and FF

set design $::env(ECO_LEVEL)
set build $::env(ECO_DIR)
file mkdir $build/reports

source flow/lib/report.tcl
source flow/lib/checks.tcl

# Level settings
# These follow the levels' own setup files, which point at the base's folders.
if {$design eq "mmc_bank"} {
  set top_layer M6
  set sdc_files {func constraints/mmc_bank.func.sdc shift constraints/mmc_bank.shift.sdc}
  set asynchronous_inputs {rst_n}
  set unread_inputs {cfg_data[104] cfg_data[107]}
  set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
} else {
  set top_layer M7
  set sdc_files {func constraints/mmc.func.sdc shift constraints/mmc.shift.sdc}
  set asynchronous_inputs {rst_n axi_rst_n}
  set unread_inputs {axil_awaddr[0] axil_awaddr[1] axil_araddr[0] axil_araddr[1]}
  set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
set sdc [dict get $sdc_files func]

# The stage's period comes from make: 1000 ps for the 1.0 GHz rounds, 952.381 ps for the
# 1,050 MHz ones.
if {![info exists ::env(ECO_PERIOD_PS)]} {
  set ::env(ECO_PERIOD_PS) 1000
}
set ::env(CLOCK_PERIOD_PS) $::env(ECO_PERIOD_PS)
set eco_period $::env(ECO_PERIOD_PS)

# Database and views
read_db $::env(ECO_START)
if {![info exists corners]} {
  set corners {SS FF}
}
source flow/lib/corners.tcl
if {$design eq "mmc"} {
  foreach corner_name $corners {
    read_liberty -corner $corner_name $::env(ECO_BANK_VIEWS)/mmc_bank_$corner_name.lib
  }
}
source flow/lib/corner_figures.tcl

# The ECO may use SLVT, which the base held back, within the specification's 25% of cells
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRH* DHL* DLL* SDFL* ICG*}

# Constraints of one mode, at the stage's period
proc read_mode {mode} {
  global sdc_files
  if {$mode eq "repair"} {
    set ::env(SCAN_ENABLE_FREE) 1
    set file [dict get $sdc_files func]
  } else {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set file [dict get $sdc_files $mode]
  }
  set ::clock_tree_built 1
  read_sdc_checked $file
  set_propagated_clock [all_clocks]
}
