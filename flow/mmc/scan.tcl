# Top scan chains
# Chains 0 to 15 run through the banks and are joined in the RTL. The top's own flops
# form chains 16 to 18 on clk and chain 19 on axi_clk, stitched by location.

set core_lengths [stitch_scan_chains clk {scan_in[16] scan_in[17] scan_in[18]} \
  {scan_out[16] scan_out[17] scan_out[18]} {rst_n axi_rst_n}]
set axi_lengths [stitch_scan_chains axi_clk {scan_in[19]} {scan_out[19]} {rst_n axi_rst_n}]
puts "scan: clk chains of [join $core_lengths {, }] flops, axi_clk chain of $axi_lengths flops"

# Every scan flop must now be on a chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain (clock [clock_root $inst])"
  }
}

# Names of the chain ends
# A name such as scan_out[16]_buffer reads as a bit of a bus in the netlist and as an
# escaped name in the parasitics, so the two no longer meet at sign-off. The buffers
# and nets that stitching adds at the ports are named without brackets.
foreach inst [$block getInsts] {
  if {[regexp {^scan_out\[(\d+)\]_buffer$} [$inst getName] -> chain]} {
    $inst rename scan_out_buffer_$chain
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_out\[(\d+)\]_chain$} [$net getName] -> chain]} {
    $net rename scan_out_chain_$chain
  }
}
