# Parasitics of a routed level from its DEF, in OpenROAD's extractor
#
# The ECO stage's own extractor reads release 1.1's 1.0 GHz top up to 12 ps kinder than
# sign-off on long nets, since the technology LEF gives the cut layers no resistance, and with
# that resistance set it still reads some of the bank's paths up to 15 ps harsher than
# OpenROAD's extractor does (runs/eco-correlation.rst). Rounds that read their timing as
# sign-off does take their parasitics from here.
#
# Environment: ECO_LEVEL, READ_DEF, ECO_BANK_VIEWS (the top's bank LEF), EXTRACT_OUT.

source flow/lib/lefs.tcl
if {$::env(ECO_LEVEL) eq "mmc"} {
  read_lef $::env(ECO_BANK_VIEWS)/mmc_bank.lef
}
read_def $::env(READ_DEF)

# The cut layers' resistance in ohms, from the platform's via values in setRC.tcl (in kohms);
# V9, which it leaves out, takes V8's.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT).new
file rename -force $::env(EXTRACT_OUT).new $::env(EXTRACT_OUT)
puts "extract: [file tail $::env(EXTRACT_OUT)] from [file tail $::env(READ_DEF)]"
