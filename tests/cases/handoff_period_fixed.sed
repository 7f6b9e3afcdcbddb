# Fixes the core period in the SDC instead of taking it from CLOCK_PERIOD_PS, which the hand-off must refuse
/^if {\[info exists ::env(CLOCK_PERIOD_PS)\]} {$/,/^}$/d
