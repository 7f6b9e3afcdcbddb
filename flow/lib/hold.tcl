# Hold repair

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the platform's
# don't-use list bars with the other weak xp cells. At FF an HB4xp67 delays about 43 ps
# where a BUFx2 gives 14, on the same footprint as a BUFx4, so a long chain of buffers
# becomes one or two cells. Each ps of FF hold costs them about a tenth more SS delay
# than a BUFx2, so the repair keeps 7 ps of setup slack at the flow's 1000 ps, the top's
# sign-off margin at 1.0 GHz, on every path it pads. The cells that each repair inserts
# are listed under reports/, so that hold buffers are counted by role, whatever their names.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {stage hold_margin} {
  global build delay_cells
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 7
  set_dont_use $delay_cells

  file mkdir $build/reports
  set listing [open $build/reports/$stage.hold_cells.txt w]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $listing [$inst getName]
      incr inserted
    }
  }
  close $listing
  puts "$stage: hold repair inserted $inserted cells"
}
