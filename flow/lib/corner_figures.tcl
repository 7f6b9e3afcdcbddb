# Figures of a stage at each corner in the session

proc report_corners {stage} {
  global build corners
  file mkdir $build/reports
  set out [open $build/reports/$stage.corners.txt w]
  foreach corner_name $corners {
    set line [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner_name \
      [worst_slack -max -corner $corner_name] [total_negative_slack -max -corner $corner_name] \
      [worst_slack -min -corner $corner_name] [total_negative_slack -min -corner $corner_name]]
    puts $line
    puts $out $line
    with_output_to_variable text {
      report_clock_latency -corner $corner_name -digits 1
      report_clock_skew -corner $corner_name -digits 1
      report_checks -path_delay max -corner $corner_name -group_path_count 3 -fields {slew cap} -digits 1
      report_checks -path_delay min -corner $corner_name -group_path_count 3 -fields {slew cap} -digits 1
    }
    puts $out $text
  }
  close $out
}
