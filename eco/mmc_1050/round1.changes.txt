# mmc round1: 52 instances changed, 24 nets routed again
removed  hold33391                                    HB2xp67_ASAP7_75t_R
removed  hold33560                                    HB1xp67_ASAP7_75t_R
removed  hold33604                                    HB1xp67_ASAP7_75t_R
removed  hold33623                                    HB1xp67_ASAP7_75t_R
removed  hold33624                                    HB1xp67_ASAP7_75t_R
removed  hold33657                                    HB3xp67_ASAP7_75t_R
removed  hold33660                                    HB1xp67_ASAP7_75t_R
removed  hold33711                                    HB1xp67_ASAP7_75t_R
removed  hold33718                                    HB3xp67_ASAP7_75t_R
removed  hold43947                                    BUFx4f_ASAP7_75t_R
removed  hold43948                                    BUFx4f_ASAP7_75t_R
removed  hold45706                                    HB3xp67_ASAP7_75t_R
removed  hold45720                                    HB3xp67_ASAP7_75t_R
removed  hold45727                                    HB3xp67_ASAP7_75t_R
removed  hold45820                                    HB3xp67_ASAP7_75t_R
removed  hold46285                                    HB1xp67_ASAP7_75t_R
removed  hold46305                                    HB1xp67_ASAP7_75t_R
removed  hold46312                                    HB1xp67_ASAP7_75t_R
removed  hold46351                                    HB1xp67_ASAP7_75t_R
removed  hold46366                                    HB1xp67_ASAP7_75t_R
removed  hold46368                                    HB1xp67_ASAP7_75t_R
removed  hold46388                                    HB1xp67_ASAP7_75t_R
removed  hold46398                                    HB1xp67_ASAP7_75t_R
removed  hold46444                                    HB1xp67_ASAP7_75t_R
removed  hold46464                                    HB1xp67_ASAP7_75t_R
removed  hold46483                                    HB1xp67_ASAP7_75t_R
removed  hold46755                                    HB1xp67_ASAP7_75t_R
removed  hold46781                                    HB1xp67_ASAP7_75t_R
removed  hold46798                                    HB1xp67_ASAP7_75t_R
removed  hold46818                                    HB1xp67_ASAP7_75t_R
removed  hold46821                                    HB1xp67_ASAP7_75t_R
removed  hold46831                                    HB1xp67_ASAP7_75t_R
removed  hold46866                                    HB1xp67_ASAP7_75t_R
removed  hold46868                                    HB1xp67_ASAP7_75t_R
removed  hold46877                                    HB1xp67_ASAP7_75t_R
removed  hold46902                                    HB2xp67_ASAP7_75t_R
removed  hold46904                                    HB2xp67_ASAP7_75t_R
removed  hold46905                                    HB2xp67_ASAP7_75t_R
removed  hold47169                                    HB2xp67_ASAP7_75t_R
removed  hold47173                                    HB2xp67_ASAP7_75t_R
removed  hold47189                                    HB2xp67_ASAP7_75t_R
removed  hold47224                                    HB1xp67_ASAP7_75t_R
removed  hold47239                                    HB1xp67_ASAP7_75t_R
removed  hold47305                                    HB1xp67_ASAP7_75t_R
removed  hold47312                                    HB1xp67_ASAP7_75t_R
removed  hold47323                                    HB1xp67_ASAP7_75t_R
removed  hold47348                                    HB1xp67_ASAP7_75t_R
removed  hold47349                                    HB1xp67_ASAP7_75t_R
removed  hold47360                                    HB1xp67_ASAP7_75t_R
removed  hold47365                                    HB1xp67_ASAP7_75t_R
removed  hold47388                                    HB1xp67_ASAP7_75t_R
removed  hold47414                                    HB4xp67_ASAP7_75t_R
