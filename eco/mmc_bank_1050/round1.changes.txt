# mmc_bank round1: 0 instances changed, 0 nets routed again
