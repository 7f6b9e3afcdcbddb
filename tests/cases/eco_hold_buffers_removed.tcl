# A bank round that takes the hold buffers out of the worst hold paths at FF, whose ends
# then race the clock
set block [ord::get_db_block]
set names [dict create]
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[string match hold* $inst_name]} {
      dict set names $inst_name 1
    }
  }
}
set removed 0
foreach inst_name [dict keys $names] {
  if {[$block findInst $inst_name] ne "NULL" && ![catch {remove_buffer $inst_name}]} {
    incr removed
  }
}
puts "eco: $removed hold buffers taken out"
