# scan flops first, since the port regions collect their cells by name and a
# swapped cell would leave its region
source [file join [file dirname [info script]] scan_swap.tcl]
source $::env(TOP_SPINE_TCL)

# the swap replaced the flops, and the timer dropped every exception that
# named one of them (the FIFO's crossings), so the constraints are read again
read_sdc $::env(TOP_FLOW_SDC)
