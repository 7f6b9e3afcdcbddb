# Pin rows along the die edges

proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set units [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set position [expr {round($coordinate * $units)}]
  set track [expr {$origin + round(double($position - $origin) / $step) * $step}]
  return [expr {double($track) / $units}]
}

# Ports are spread evenly between begin and end (microns along the edge).
proc place_pin_row {ports edge layers begin end} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set step [expr {($end - $begin) / double(max($count, 1))}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track $layer [expr {$begin + ($index + 0.5) * $step}]]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $units}]] }
      south { set location [list $along [expr {double([$die yMin]) / $units}]] }
      west  { set location [list [expr {double([$die xMin]) / $units}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $units}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of a bus in ascending order
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
