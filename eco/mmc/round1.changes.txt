# mmc round1: 5 instances changed, 18 nets routed again
swapped  _41377_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _41378_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _41556_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _41557_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _41866_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
