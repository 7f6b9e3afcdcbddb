# mmc round2: 32 instances changed, 89 nets routed again
swapped  _34786_                                      OA22x2_ASAP7_75t_L -> OA22x2_ASAP7_75t_SL
swapped  _38921_                                      AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  _39095_                                      INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  _39419_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39420_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39421_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _46577_                                      AO33x2_ASAP7_75t_L -> AO33x2_ASAP7_75t_SL
swapped  _46578_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _46580_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _46582_                                      OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
swapped  _46583_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _46586_                                      AO33x2_ASAP7_75t_L -> AO33x2_ASAP7_75t_SL
swapped  _46587_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _46588_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _46589_                                      OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
swapped  _46590_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  max_length28344                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer100                                  BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
swapped  rebuffer16634                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer25682                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer26140                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer31913                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer935                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer937                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  remap29937                                   AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_SL
swapped  remap30415                                   INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL
swapped  remap30531                                   AND2x4_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL
swapped  remap30663                                   OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
swapped  remap31954                                   OAI22x1_ASAP7_75t_L -> OAI22x1_ASAP7_75t_SL
swapped  remap32024                                   AND5x2_ASAP7_75t_L -> AND5x2_ASAP7_75t_SL
swapped  remap32335                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap32336                                   NAND3x1_ASAP7_75t_L -> NAND3x1_ASAP7_75t_SL
