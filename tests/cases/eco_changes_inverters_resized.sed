# Every small RVT inverter of a round's DEF resized, some 9% of the bank's instances
s/ INVx1_ASAP7_75t_R / INVx2_ASAP7_75t_R /
