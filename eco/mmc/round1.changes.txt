# mmc round1: 35 instances changed, 138 nets routed again
swapped  _38612_                                      OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
swapped  _38613_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _39703_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _39704_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _39715_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _39761_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _39774_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _40006_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _40007_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40052_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40053_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40093_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _40094_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40095_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40097_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40098_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40136_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40137_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40147_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _40148_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _40149_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40191_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  _40192_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _40245_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _40360_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _41467_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _41468_                                      AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
swapped  _41475_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _41476_                                      AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
swapped  _41491_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _41492_                                      AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
swapped  _41523_                                      AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_L
swapped  _41702_                                      OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
swapped  _41703_                                      AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
swapped  remap41490                                   OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L
