# The two-state patch with two edits of released cells, which the change stage must refuse:
# the pending enable register one site to the east, and the port buffer of rsp0_data[1] gone
source flow/change/two_state.tcl

set register [[ord::get_db_block] findInst {u_slots.pending_enable$_DFFE_PP_}]
lassign [$register getLocation] x y
$register setLocation [expr {$x + 54}] $y

odb::dbInst_destroy [[ord::get_db_block] findInst rebuffer7812]
