# Stage figures

proc cell_area {kind} {
  set area 0.0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [expr {[$master getType] eq "BLOCK"}]
    set is_tap [expr {[$master getType] eq "CORE_WELLTAP"}]
    if {($kind eq "macro" && $is_macro) || ($kind eq "cell" && !$is_macro && !$is_tap) || ($kind eq "tap" && $is_tap)} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

proc core_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

proc endpoints_below {slack_limit} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $slack_limit -format end
  }
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\s-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
    }
  }
  return $count
}

# Each stage ends with this, since it reads the constraints again at 960 MHz.
proc report_stage {stage {scope all}} {
  global build sdc
  file mkdir $build/reports
  set out [open $build/reports/$stage.txt w]

  set cells [cell_area cell]
  set taps [cell_area tap]
  set macros [cell_area macro]
  set core [core_area]
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core}]
  set instances [llength [[ord::get_db_block] getInsts]]
  set area [format "cells %.1f um2, taps %.1f, macros %.1f, core %.1f, utilization %.1f%%, %d instances" \
    $cells $taps $macros $core $utilization $instances]
  if {$scope eq "-area_only"} {
    puts "$stage: $area"
    puts $out "$stage: $area"
    close $out
    return
  }

  # Figures are taken against the constraints as signed off, whatever aims the stage set
  read_sdc $sdc
  set worst [format %.1f [worst_slack -max]]
  set total [format %.1f [total_negative_slack -max]]
  set hold [format %.1f [worst_slack -min]]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  }

  set ::env(CLOCK_PERIOD_PS) 1041.665
  read_sdc $sdc
  set tight [endpoints_below 42]
  set worst_base [format %.1f [worst_slack -max]]

  set summary [format "%s: WNS %s ps, TNS %s ps, hold %s ps at 1000 ps; WNS %s ps and %d endpoints under 42 ps at 960 MHz; %s" \
    $stage $worst $total $hold $worst_base $tight $area]
  puts $summary
  puts $out $summary
  puts $out $paths
  close $out
}
