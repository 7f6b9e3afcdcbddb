# Moves the pending enable register one site to the east
s/^\(    - u_slots\.pending_enable\$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( \)367038 154440 )/\1367092 154440 )/
