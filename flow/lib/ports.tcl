# Port buffers

# Every switching port needs a buffer between it and the logic, so each port whose net
# reaches anything but buffers and inverters gets one. It stands at the pin, or beside
# the block pin that is the port's only other end. Constant outputs and the clocks keep
# what they have.
proc buffer_bare_ports {master_name skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[lsearch -exact $skip [$bterm getName]] >= 0 || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set bare 0
    set block_pin ""
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[string match TIE* [$cell getName]]} {
        set bare 0
        break
      }
      if {![regexp {^(BUF|INV)} [$cell getName]]} {
        set bare 1
      }
      if {[$cell getType] eq "BLOCK" && [llength [$net getITerms]] == 1} {
        set block_pin $iterm
      }
    }
    if {!$bare} {
      continue
    }
    # The port keeps its net and name, and the cells move to a new inner net, so that
    # the netlist and the parasitics name the port's net alike.
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner_net [odb::dbNet_create $block port_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    if {$block_pin ne ""} {
      set box [$block_pin getBBox]
    } else {
      set box [$bterm getBBox]
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}
