# mmc round2: 82 instances changed, 94 nets routed again
swapped  _29772_                                      INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL
swapped  _33280_                                      OR2x4_ASAP7_75t_L -> OR2x4_ASAP7_75t_SL
swapped  _33379_                                      OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
swapped  _33385_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _33391_                                      OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
swapped  _33408_                                      AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_SL
swapped  _33417_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _33504_                                      AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  _33522_                                      AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  _42741_                                      OR4x1_ASAP7_75t_L -> OR4x1_ASAP7_75t_SL
swapped  _42763_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  _42770_                                      XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL
swapped  _42772_                                      AO332x1_ASAP7_75t_L -> AO332x1_ASAP7_75t_SL
removed  hold33333                                    BUFx4f_ASAP7_75t_L
removed  hold33373                                    HB2xp67_ASAP7_75t_R
removed  hold33385                                    BUFx4f_ASAP7_75t_L
removed  hold33392                                    HB2xp67_ASAP7_75t_R
removed  hold33398                                    HB2xp67_ASAP7_75t_R
removed  hold33411                                    HB2xp67_ASAP7_75t_R
removed  hold33412                                    HB2xp67_ASAP7_75t_R
removed  hold33420                                    BUFx4f_ASAP7_75t_L
removed  hold33424                                    HB2xp67_ASAP7_75t_R
removed  hold33425                                    HB2xp67_ASAP7_75t_R
removed  hold33435                                    HB2xp67_ASAP7_75t_R
removed  hold33453                                    HB1xp67_ASAP7_75t_R
removed  hold33480                                    HB2xp67_ASAP7_75t_R
removed  hold33513                                    HB3xp67_ASAP7_75t_R
removed  hold33525                                    HB1xp67_ASAP7_75t_R
removed  hold33553                                    HB1xp67_ASAP7_75t_R
removed  hold33569                                    HB2xp67_ASAP7_75t_R
removed  hold33582                                    HB2xp67_ASAP7_75t_R
removed  hold33587                                    HB1xp67_ASAP7_75t_R
removed  hold33592                                    BUFx4f_ASAP7_75t_L
removed  hold33596                                    HB2xp67_ASAP7_75t_R
removed  hold33597                                    HB1xp67_ASAP7_75t_R
removed  hold33600                                    HB1xp67_ASAP7_75t_R
removed  hold33611                                    HB1xp67_ASAP7_75t_R
removed  hold33634                                    HB2xp67_ASAP7_75t_R
removed  hold33637                                    HB1xp67_ASAP7_75t_R
removed  hold33709                                    HB1xp67_ASAP7_75t_R
removed  hold33795                                    HB1xp67_ASAP7_75t_R
removed  hold34434                                    HB2xp67_ASAP7_75t_R
removed  hold42826                                    BUFx5_ASAP7_75t_R
removed  hold42828                                    BUFx4f_ASAP7_75t_R
removed  hold42844                                    BUFx5_ASAP7_75t_R
removed  hold42854                                    BUFx5_ASAP7_75t_R
removed  hold42856                                    BUFx5_ASAP7_75t_R
removed  hold42864                                    BUFx5_ASAP7_75t_R
removed  hold43021                                    BUFx8_ASAP7_75t_R
removed  hold43933                                    BUFx4f_ASAP7_75t_R
removed  hold43951                                    BUFx4f_ASAP7_75t_R
removed  hold44072                                    HB1xp67_ASAP7_75t_R
removed  hold44122                                    HB1xp67_ASAP7_75t_R
removed  hold46391                                    HB1xp67_ASAP7_75t_R
removed  hold46402                                    HB1xp67_ASAP7_75t_R
removed  hold46505                                    HB1xp67_ASAP7_75t_R
removed  hold46526                                    HB1xp67_ASAP7_75t_R
removed  hold46542                                    HB1xp67_ASAP7_75t_R
removed  hold46669                                    HB2xp67_ASAP7_75t_R
removed  hold46703                                    HB2xp67_ASAP7_75t_R
removed  hold46721                                    HB2xp67_ASAP7_75t_R
removed  hold46728                                    HB2xp67_ASAP7_75t_R
removed  hold46760                                    HB1xp67_ASAP7_75t_R
removed  hold46765                                    HB1xp67_ASAP7_75t_R
removed  hold46771                                    HB1xp67_ASAP7_75t_R
removed  hold46775                                    HB1xp67_ASAP7_75t_R
removed  hold46805                                    HB1xp67_ASAP7_75t_R
removed  hold46814                                    HB1xp67_ASAP7_75t_R
removed  hold46869                                    HB1xp67_ASAP7_75t_R
removed  hold46895                                    HB2xp67_ASAP7_75t_R
removed  hold46910                                    HB1xp67_ASAP7_75t_R
removed  hold47258                                    HB1xp67_ASAP7_75t_R
removed  hold47272                                    HB1xp67_ASAP7_75t_R
removed  hold47281                                    HB1xp67_ASAP7_75t_R
removed  hold47327                                    HB1xp67_ASAP7_75t_R
removed  hold47393                                    HB1xp67_ASAP7_75t_R
swapped  rebuffer11163                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer12662                                BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
swapped  remap28921                                   AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
swapped  remap28987                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap28988                                   INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  remap31884                                   OR3x2_ASAP7_75t_L -> OR3x2_ASAP7_75t_SL
