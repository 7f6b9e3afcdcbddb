# mmc_bank round1: 1 instances changed, 2 nets routed again
swapped  rebuffer2670                                 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L
