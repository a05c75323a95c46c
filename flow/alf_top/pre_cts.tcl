# clock wires run on M5 and above; the platform's estimate is for M1 and M2
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. spare_clocks.tcl]
spare_clocks_detach
