# Two-state option of each array slot (CONTROL bit 3), as a patch on the released top
#
# cell NAME MASTER {PIN NET ...} NEAR adds a cell next to the instances in NEAR, and
# reconnect INSTANCE/PIN NET moves one pin of the released netlist to another net. A net
# written @INSTANCE/PIN is the released net on that pin, and any other name is a net of
# the change. Internal gates are named only where no register or port pin serves, and
# each of them is the same gate in all three released tops.

# Pending bit beside pending_enable
# It loads held_data[3] on a CONTROL write with wstrb[0] set, the slot's committed bit
# with wstrb[0] clear, and holds otherwise. The control write is taken low from _43393_ and
# high from its buffer rebuffer13391, both at pending_enable's gate _46962_, which they
# reach at the end of a path with some 30 ps to spare at 1,050 MHz. The weak _43394_ ahead
# of that buffer would lose them with any more load.
cell {u_slots.pending_two_state$_DFFE_PP_} SDFHx1_ASAP7_75t_L {
  CLK @u_slots.pending_enable$_DFFE_PP_/CLK
  SE  @u_slots.pending_enable$_DFFE_PP_/SE
  SI  @u_slots.write_word[31]$_DFFE_PP_/SI
  D   pending_two_state_next
  QN  pending_two_state_n
} {u_slots.pending_enable$_DFFE_PP_ u_slots.write_word[31]$_DFFE_PP_}
reconnect {u_slots.write_word[31]$_DFFE_PP_/SI} pending_two_state_n

cell two_state_strobe INVx1_ASAP7_75t_L {
  A @u_slots.held_strobe[0]$_DFFE_PP_/QN
  Y held_strobe_0
} {u_slots.held_strobe[0]$_DFFE_PP_}
cell two_state_data INVx1_ASAP7_75t_L {
  A @u_slots.held_data[3]$_DFFE_PP_/QN
  Y held_data_3
} {u_slots.held_data[3]$_DFFE_PP_}
cell two_state_written AOI22x1_ASAP7_75t_L {
  A1 held_strobe_0
  A2 held_data_3
  B1 @u_slots.held_strobe[0]$_DFFE_PP_/QN
  B2 command_two_state
  Y  pending_two_state_input_n
} {u_slots.held_strobe[0]$_DFFE_PP_ u_slots.held_data[3]$_DFFE_PP_}
cell two_state_pending AOI22x1_ASAP7_75t_L {
  A1 @rebuffer13391/Y
  A2 pending_two_state_input_n
  B1 @_43393_/Y
  B2 pending_two_state_n
  Y  pending_two_state_next
} {_46962_}

# Committed bit of each slot
# SDFHx2, since each drives a net of about 350 um to the west edge through its repeaters.
# Each sits on its slot's committed clock and loads the pending bit, or 0 under the
# synchronous core reset (the reset input of enable's gate _46346_). Each is stitched
# between two scan neighbours on the same clock leaf: slots 0 and 3 join the second
# clk chain, slots 1 and 2 the third, and the pending bit the first.
cell two_state_reset NOR2x1_ASAP7_75t_L {
  A pending_two_state_n
  B @_46346_/B
  Y two_state_next
} {_46346_}

cell {u_slots.g_slot[0].two_state$_SDFF_PP0_} SDFHx2_ASAP7_75t_L {
  CLK @u_slots.g_slot[0].committed_triangle_offset[6]$_SDFF_PP0_/CLK
  SE  @u_slots.g_slot[0].committed_triangle_offset[6]$_SDFF_PP0_/SE
  SI  @u_slots.g_slot[0].committed_triangle_offset[31]$_SDFF_PP0_/SI
  D   two_state_next
  QN  slot0_two_state_n
} {u_slots.g_slot[0].committed_triangle_offset[6]$_SDFF_PP0_ u_slots.g_slot[0].committed_triangle_offset[31]$_SDFF_PP0_}
reconnect {u_slots.g_slot[0].committed_triangle_offset[31]$_SDFF_PP0_/SI} slot0_two_state_n

cell {u_slots.g_slot[1].two_state$_SDFF_PP0_} SDFHx2_ASAP7_75t_L {
  CLK @u_slots.g_slot[1].committed_index_base[4]$_SDFF_PP0_/CLK
  SE  @u_slots.g_slot[1].committed_index_base[4]$_SDFF_PP0_/SE
  SI  @u_slots.g_slot[1].committed_triangle_offset[16]$_SDFF_PP0_/SI
  D   two_state_next
  QN  slot1_two_state_n
} {u_slots.g_slot[1].committed_index_base[4]$_SDFF_PP0_ u_slots.g_slot[1].committed_triangle_offset[16]$_SDFF_PP0_}
reconnect {u_slots.g_slot[1].committed_triangle_offset[16]$_SDFF_PP0_/SI} slot1_two_state_n

cell {u_slots.g_slot[2].two_state$_SDFF_PP0_} SDFHx2_ASAP7_75t_L {
  CLK @u_slots.g_slot[2].committed_index_base[4]$_SDFF_PP0_/CLK
  SE  @u_slots.g_slot[2].committed_index_base[4]$_SDFF_PP0_/SE
  SI  @u_slots.g_slot[2].committed_triangle_offset[16]$_SDFF_PP0_/SI
  D   two_state_next
  QN  slot2_two_state_n
} {u_slots.g_slot[2].committed_index_base[4]$_SDFF_PP0_ u_slots.g_slot[2].committed_triangle_offset[16]$_SDFF_PP0_}
reconnect {u_slots.g_slot[2].committed_triangle_offset[16]$_SDFF_PP0_/SI} slot2_two_state_n

cell {u_slots.g_slot[3].two_state$_SDFF_PP0_} SDFHx2_ASAP7_75t_L {
  CLK @u_slots.g_slot[3].committed_index_base[27]$_SDFF_PP0_/CLK
  SE  @u_slots.g_slot[3].committed_index_base[27]$_SDFF_PP0_/SE
  SI  @u_slots.g_slot[3].committed_triangle_offset[14]$_SDFF_PP0_/SI
  D   two_state_next
  QN  slot3_two_state_n
} {u_slots.g_slot[3].committed_index_base[27]$_SDFF_PP0_ u_slots.g_slot[3].committed_triangle_offset[14]$_SDFF_PP0_}
reconnect {u_slots.g_slot[3].committed_triangle_offset[14]$_SDFF_PP0_/SI} slot3_two_state_n

# Committed bit of the command's slot (held_address[6:5])
cell two_state_address5 INVx1_ASAP7_75t_L {
  A @u_slots.held_address[5]$_DFFE_PP_/QN
  Y command_slot_0
} {u_slots.held_address[5]$_DFFE_PP_}
cell two_state_address6 INVx1_ASAP7_75t_L {
  A @u_slots.held_address[6]$_DFFE_PP_/QN
  Y command_slot_1
} {u_slots.held_address[6]$_DFFE_PP_}
cell two_state_command_low AO22x1_ASAP7_75t_L {
  A1 @u_slots.held_address[5]$_DFFE_PP_/QN
  A2 slot0_two_state_n
  B1 command_slot_0
  B2 slot1_two_state_n
  Y  command_two_state_low_n
} {u_slots.held_address[5]$_DFFE_PP_ u_slots.held_address[6]$_DFFE_PP_}
cell two_state_command_high AO22x1_ASAP7_75t_L {
  A1 @u_slots.held_address[5]$_DFFE_PP_/QN
  A2 slot2_two_state_n
  B1 command_slot_0
  B2 slot3_two_state_n
  Y  command_two_state_high_n
} {u_slots.held_address[5]$_DFFE_PP_ u_slots.held_address[6]$_DFFE_PP_}
cell two_state_command AOI22x1_ASAP7_75t_L {
  A1 @u_slots.held_address[6]$_DFFE_PP_/QN
  A2 command_two_state_low_n
  B1 command_slot_1
  B2 command_two_state_high_n
  Y  command_two_state
} {u_slots.held_address[5]$_DFFE_PP_ u_slots.held_address[6]$_DFFE_PP_}

# CONTROL read-back
# read_value[3] comes from _36216_, and it is 0 for the CONTROL word in the released
# netlist, so OR-ing in the command slot's bit when held_address[4:2] = 3 gives the new
# read_value[3] for both command_read_data[3] and the merged write_word[3].
cell two_state_address4 INVx1_ASAP7_75t_L {
  A @u_slots.held_address[4]$_DFFE_PP_/QN
  Y command_word_2
} {u_slots.held_address[4]$_DFFE_PP_}
cell two_state_control_word NOR3x1_ASAP7_75t_L {
  A @u_slots.held_address[2]$_DFFE_PP_/QN
  B @u_slots.held_address[3]$_DFFE_PP_/QN
  C command_word_2
  Y command_word_control
} {u_slots.held_address[2]$_DFFE_PP_ u_slots.held_address[3]$_DFFE_PP_ u_slots.held_address[4]$_DFFE_PP_}
cell two_state_read AO21x1_ASAP7_75t_L {
  A1 command_word_control
  A2 command_two_state
  B  read_value_3_released
  Y  @_36216_/Y
} {_36216_}
reconnect _36216_/Y read_value_3_released

# Response ports
# rspP_data[1] is cleared where the slot in west_data[17:16] has its bit committed, as the
# AND of the port's old value with "not this slot, or its bit clear" for every slot. The
# decode of west_data[17:16] is early, so each slot's bit passes two gates after its long
# wire from the centre. The gates go ahead of the port's buffer (rebuffer7812, rebuffer7828),
# so that the port keeps a buffer of its own.
foreach {port merge buffer} {rsp0 u_response0 rebuffer7812 rsp1 u_response1 rebuffer7828} {
  set slot_low "$merge.west_data\[16\]\$_DFF_P_"
  set slot_high "$merge.west_data\[17\]\$_DFF_P_"
  set registers [list $slot_low $slot_high]

  cell two_state_${port}_slot0 INVx1_ASAP7_75t_L [list A @$slot_low/QN Y ${port}_slot_0] $registers
  cell two_state_${port}_slot1 INVx1_ASAP7_75t_L [list A @$slot_high/QN Y ${port}_slot_1] $registers
  cell two_state_${port}_decode0 NAND2x1_ASAP7_75t_L [list A @$slot_high/QN B @$slot_low/QN Y ${port}_not_slot0] $registers
  cell two_state_${port}_decode1 NAND2x1_ASAP7_75t_L [list A @$slot_high/QN B ${port}_slot_0 Y ${port}_not_slot1] $registers
  cell two_state_${port}_decode2 NAND2x1_ASAP7_75t_L [list A ${port}_slot_1 B @$slot_low/QN Y ${port}_not_slot2] $registers
  cell two_state_${port}_decode3 NAND2x1_ASAP7_75t_L [list A ${port}_slot_1 B ${port}_slot_0 Y ${port}_not_slot3] $registers
  cell two_state_${port}_low OA22x2_ASAP7_75t_L [list \
    A1 ${port}_not_slot0 A2 slot0_two_state_n B1 ${port}_not_slot1 B2 slot1_two_state_n \
    Y ${port}_keep_low] [list $buffer]
  cell two_state_${port}_high OA22x2_ASAP7_75t_L [list \
    A1 ${port}_not_slot2 A2 slot2_two_state_n B1 ${port}_not_slot3 B2 slot3_two_state_n \
    Y ${port}_keep_high] [list $buffer]
  cell two_state_${port}_clear AND3x1_ASAP7_75t_L [list \
    A @$buffer/A B ${port}_keep_low C ${port}_keep_high Y ${port}_data_1] [list $buffer]
  reconnect $buffer/A ${port}_data_1
}
