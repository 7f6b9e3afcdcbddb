# ASAP7 timing views at several corners in one session, and wire estimates

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists corners]} {
  set corners {SS FF}
}
set memories {fakeram_256x128 fakeram_32x46}

# Timing views
# The SRAMs have one view for every corner, which each corner reads again.
define_corners {*}$corners
set library_dir $platform/lib/NLDM
foreach corner_name $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner_name $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    read_liberty -corner $corner_name $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    foreach family {AO OA SIMPLE} {
      read_liberty -corner $corner_name $library_dir/asap7sc7p5t_${family}_${vt}_${corner_name}_nldm_211120.lib.gz
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner_name $library_dir/$memory.lib
  }
}

# Cells kept out of repair
# As in the one-corner views: x1p and xp cells are too weak for the rows' pin density,
# SLVT is held back for the timing ECO, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFL* DFFASRH* DHL* DLL* SDFL* ICG*}

# Wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
