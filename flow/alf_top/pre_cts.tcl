# clock wires run on M5 and above; the platform's estimate is for M1 and M2
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. spare_clocks.tcl]
spare_clocks_detach

# the designed distribution of both clocks, on trial: with TOP_CLOCK_TRUNK
# at 1 the tree builder builds only the level below its taps, and otherwise
# it builds both trees from the pins, as in release 1.2
if {$::env(TOP_CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
