# Top settings with a coarse spare grid and no cluster beside the readout (failing case)
set flow_dir [file normalize [file join [file dirname [info script]] ../../../flow]]
source [file join $flow_dir marne.tcl]
set spare_grid {6 3}
set spare_units {u_apb u_regfile u_sequencer u_combiner}
