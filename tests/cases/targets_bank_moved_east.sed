# Moves bank 3 to x = 600 um, which widens its channel to bank 2 far past 10 um
s/^\(    - u_bank3 mmc_bank + FIXED ( \)[0-9]* /\1600000 /
