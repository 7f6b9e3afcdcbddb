# mmc round3: 5 instances changed, 7 nets routed again
swapped  _29335_                                      NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  rebuffer11358                                BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
swapped  rebuffer25619                                BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
swapped  rebuffer25621                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer7976                                 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
