# mmc round3: 37 instances changed, 60 nets routed again
swapped  _29357_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _29358_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _29361_                                      AO332x1_ASAP7_75t_L -> AO332x1_ASAP7_75t_SL
swapped  _29398_                                      INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_L
swapped  _29411_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29412_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29421_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29422_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29432_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29433_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _29461_                                      INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL
swapped  _29462_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _29463_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  _29464_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _29466_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  _29468_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  _29469_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  load_slew27515                               BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  load_slew27516                               BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  max_length26708                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length27684                              BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  max_length27779                              BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer11303                                BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
swapped  rebuffer12780                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer12782                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer160                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer19509                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer22400                                HB1xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_L
swapped  rebuffer22879                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer25779                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer26564                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer7473                                 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer7474                                 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
swapped  rebuffer7919                                 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
swapped  rebuffer792                                  BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
swapped  rebuffer7921                                 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  remap28680                                   AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
