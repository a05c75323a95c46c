source [file join [file dirname [info script]] route_layers.tcl]

source [file join [file dirname [info script]] memory_hold_margin.tcl]
memory_hold_margin 1
