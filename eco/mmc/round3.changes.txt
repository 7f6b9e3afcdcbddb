# mmc round3: 23 instances changed, 46 nets routed again
added    hold55714                                    BUFx2_ASAP7_75t_R at (672.462, 128.790)
added    hold55715                                    BUFx2_ASAP7_75t_R at (672.732, 127.980)
added    hold55716                                    BUFx2_ASAP7_75t_R at (672.462, 126.360)
added    hold55717                                    BUFx2_ASAP7_75t_R at (672.192, 134.730)
added    hold55718                                    BUFx2_ASAP7_75t_R at (672.462, 127.440)
added    hold55719                                    BUFx2_ASAP7_75t_R at (672.462, 124.740)
added    hold55720                                    BUFx2_ASAP7_75t_R at (672.462, 132.570)
added    hold55721                                    BUFx2_ASAP7_75t_R at (672.732, 123.120)
added    hold55722                                    BUFx2_ASAP7_75t_R at (672.732, 126.900)
added    hold55723                                    BUFx2_ASAP7_75t_R at (672.462, 130.680)
added    hold55724                                    BUFx2_ASAP7_75t_R at (672.192, 134.460)
added    hold55725                                    BUFx2_ASAP7_75t_R at (671.652, 134.730)
added    hold55726                                    BUFx2_ASAP7_75t_R at (672.462, 130.140)
added    hold55727                                    BUFx2_ASAP7_75t_R at (672.192, 131.490)
added    hold55728                                    BUFx2_ASAP7_75t_R at (672.732, 127.710)
added    hold55729                                    BUFx2_ASAP7_75t_R at (672.732, 122.580)
added    hold55730                                    BUFx2_ASAP7_75t_R at (672.462, 129.330)
added    hold55731                                    BUFx2_ASAP7_75t_R at (671.922, 134.460)
added    hold55732                                    BUFx2_ASAP7_75t_R at (672.462, 126.630)
added    hold55733                                    BUFx2_ASAP7_75t_R at (672.732, 125.010)
added    hold55734                                    BUFx2_ASAP7_75t_R at (672.462, 127.980)
added    hold55735                                    BUFx2_ASAP7_75t_R at (672.732, 133.650)
added    hold55736                                    BUFx2_ASAP7_75t_R at (672.732, 121.770)
