# mmc round1: 11 instances changed, 20 nets routed again
swapped  _36453_                                      AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L
swapped  _36454_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _36462_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _36464_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _46576_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  rebuffer100                                  BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L
swapped  rebuffer11311                                BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L
swapped  rebuffer11392                                BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L
swapped  rebuffer11393                                BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L
swapped  rebuffer18668                                BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L
swapped  rebuffer868                                  BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L
