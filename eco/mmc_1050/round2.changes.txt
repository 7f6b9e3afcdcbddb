# mmc round2: 75 instances changed, 154 nets routed again
swapped  _30967_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _32604_                                      INVx6_ASAP7_75t_L -> INVx6_ASAP7_75t_SL
swapped  _32634_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _32635_                                      INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  _32848_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _32948_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _33069_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _33071_                                      NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  _37965_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _37966_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _37970_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _37974_                                      OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  _37975_                                      INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  _38097_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _38106_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _38122_                                      AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
swapped  _38157_                                      AO31x2_ASAP7_75t_L -> AO31x2_ASAP7_75t_SL
swapped  _38390_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _38391_                                      FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
swapped  _38403_                                      XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL
swapped  _38515_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _38516_                                      AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  _38527_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _38528_                                      AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  _38531_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _38533_                                      AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  _38536_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _38537_                                      AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  _38540_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
removed  hold41356                                    HB2xp67_ASAP7_75t_R
removed  hold41359                                    HB2xp67_ASAP7_75t_R
removed  hold41655                                    HB2xp67_ASAP7_75t_R
removed  hold41720                                    HB1xp67_ASAP7_75t_R
removed  hold41783                                    HB1xp67_ASAP7_75t_R
removed  hold41802                                    HB1xp67_ASAP7_75t_R
removed  hold41873                                    BUFx2_ASAP7_75t_R
removed  hold41878                                    BUFx2_ASAP7_75t_R
removed  hold41937                                    HB1xp67_ASAP7_75t_R
removed  hold41942                                    HB1xp67_ASAP7_75t_R
removed  hold42330                                    BUFx2_ASAP7_75t_R
swapped  max_length26795                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length27995                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer13213                                BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
swapped  rebuffer13385                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer13702                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer15264                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer15372                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer16685                                BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
swapped  rebuffer21521                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer22506                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer23567                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer25823                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer26099                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer26102                                BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
swapped  rebuffer26402                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer26720                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer275                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer28645                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer29757                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  remap29803                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap29834                                   AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_SL
swapped  remap30077                                   INVx11_ASAP7_75t_L -> INVx11_ASAP7_75t_SL
swapped  remap30871                                   OAI22x1_ASAP7_75t_L -> OAI22x1_ASAP7_75t_SL
swapped  remap31648                                   AOI211x1_ASAP7_75t_L -> AOI211x1_ASAP7_75t_SL
swapped  remap31710                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap31711                                   AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  remap31996                                   XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL
swapped  remap36826                                   NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  remap36828                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap36940                                   AND3x4_ASAP7_75t_L -> AND3x4_ASAP7_75t_SL
swapped  remap37416                                   AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  remap37571                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap37572                                   OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  remap37598                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap37599                                   AND2x4_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL
