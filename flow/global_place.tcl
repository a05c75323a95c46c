# spares first, so that the scan stitch puts the spare flops into the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source $::env(SCAN_STITCH_TCL)
