# Checks that stop a stage

# A constraint that names nothing only warns while it is read, so its messages are kept.
# scan_en is left free in the flow, so that hold repair covers the shift paths, but its
# setup is a shift-mode matter (10 ns), so it is not timed at the functional period.
proc read_sdc_checked {file} {
  global sdc_messages
  with_output_to_variable text {
    read_sdc $file
    set_false_path -setup -from [get_ports scan_en]
  }
  puts -nonewline $text
  set sdc_messages {}
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend sdc_messages $line
    }
  }
}

proc macro_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  return $faults
}

# Two lists of check_setup name ports that a level expects there. An asynchronous input
# (asynchronous_inputs) has no clock at its pin and is bounded by set_max_delay instead of
# an input delay, and an input that the design never reads (unread_inputs) is an endpoint
# that nothing constrains. A list is dropped when it names only such ports.
proc without_expected_ports {text} {
  set expected [dict create \
    {missing set_input_delay} asynchronous_inputs \
    {unconstrained endpoint} unread_inputs]
  set kept {}
  set header ""
  set listed {}
  foreach line [concat [split $text "\n"] [list ""]] {
    if {$header ne "" && [regexp {^\s+(\S+)\s*$} $line -> port]} {
      lappend listed $port
      continue
    }
    if {$header ne ""} {
      upvar #0 [dict get $expected $kind] ports
      foreach port $listed {
        if {![info exists ports] || [lsearch -exact $ports $port] < 0} {
          lappend kept $header {*}[lmap name $listed {string cat "  " $name}]
          break
        }
      }
      set header ""
      set listed {}
    }
    foreach phrase [dict keys $expected] {
      if {[string first $phrase $line] >= 0} {
        set header $line
        set kind $phrase
      }
    }
    if {$header eq "" && $line ne ""} {
      lappend kept $line
    }
  }
  return [join $kept "\n"]
}

# Fails the stage on an unconstrained endpoint, a constraint that matched nothing, an
# illegal placement or macro, or an unconnected supply.
proc check_stage {stage} {
  global build sdc_messages
  set faults {}

  with_output_to_variable setup_text {
    check_setup -verbose
  }
  set setup_text [without_expected_ports $setup_text]
  if {[string trim $setup_text] ne ""} {
    lappend faults "constraints: [string trim $setup_text]"
  }
  foreach line $sdc_messages {
    lappend faults "constraints as read: $line"
  }

  if {[catch {check_placement -verbose -report_file_name $build/reports/$stage.placement.rpt} message]} {
    lappend faults "placement: $message"
  }
  foreach fault [macro_faults] {
    lappend faults "macro: $fault"
  }

  foreach fault [supply_faults] {
    lappend faults "supply: $fault"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/$stage.$net.grid.rpt} message]} {
      lappend faults "grid: $net: $message"
    }
  }

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "check failed: $fault"
    }
    error "$stage: [llength $faults] checks failed"
  }
  puts "$stage: constraints, placement, macros and supplies pass"
}
