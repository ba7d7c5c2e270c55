# Top level settings of the metal-only ECO, 1.4 GHz grade
source [file join [file dirname [info script]] marne_g1400.tcl]
