# Bank scan chains
# Four chains, all on clk, stitched by location once the cells have a first place.

set scan_in [port_bits scan_in*]
set scan_out [port_bits scan_out*]
set lengths [stitch_scan_chains clk $scan_in $scan_out rst_n]
puts "scan: chains of [join $lengths {, }] flops"
if {[llength $lengths] != 4 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not four of equal length"
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain (clock [clock_root $inst])"
  }
}
