# Top level settings of the metal-only ECO, 1.2 GHz grade
# The base's settings: the ECO keeps every cell, layer and clock of its base.
source [file join [file dirname [info script]] marne.tcl]
