source [file join [file dirname [info script]] setup.tcl]
open_stage grid

# Taps
# Every cell must lie within 30 um of a tap along both wells. Taps every 25 um
# leave at most 12.5, and the same cell closes every row end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
global_connect

save_stage taps
