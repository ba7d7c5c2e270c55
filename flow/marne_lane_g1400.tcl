# Lane partition settings, 1.4 GHz grade
# The 1.2 GHz grade's settings, with the changes below.
source [file join [file dirname [info script]] marne_lane.tcl]
