# Top level settings, 1.4 GHz grade
# The 1.2 GHz grade's settings, with the changes below.
source [file join [file dirname [info script]] marne.tcl]

# Clock tree
# The lane's FF window is -26 to 30 ps at this grade, so the routed top's lag repair
# keeps 2 ps inside it. The trims aim where they aim at 1.2 GHz.
set block_clock_lag_limits {SS {-45 41} FF {-24 28} SS_shift {-107 -34} FF_shift {-69 -11}}
