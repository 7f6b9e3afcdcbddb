# A bank round that takes out every cell that hold repair inserted, whose ends then race
# the clock
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set removed 0
foreach inst_name $names {
  if {![catch {remove_buffer $inst_name}]} {
    incr removed
  }
}
puts "eco: $removed hold buffers taken out"
