# The routed check must find a signal wire put on a reserved M7 track and one
# put on M8 of the routed top.
source $::env(TOP_PLAN)
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] layer_check.tcl]
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {round([lindex $::top_rows 0] * $dbu)}]
set top [expr {round([lindex $::top_rows 1] * $dbu)}]
set track [expr {round(($::top_reserved_first + 1500 * $::top_reserved_pitch) * $dbu)}]

proc add_wire {block name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}
add_wire $block selftest_m7 M7 $track $bottom $track $top
add_wire $block selftest_m8 M8 [expr {100 * $dbu}] [expr {round(215.0 * $dbu)}] [expr {200 * $dbu}] [expr {round(215.0 * $dbu)}]

set reserved [check_reserved_tracks]
set layers [check_signal_layers]
if {$reserved < 1 || $layers != 1} {
  error "selftest: $reserved reserved-track and $layers layer faults found, not at least 1 and exactly 1"
}
utl::info FLW 953 "selftest: the routed check found the wire on a reserved track and the wire on M8"
