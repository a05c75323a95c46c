# the routed top: no shape on or beside a reserved M7 track, no signal above M7
source $::env(TOP_PLAN)
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] layer_check.tcl]
read_db $::env(TOP_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed < 1000} {
  error "routed check: only $routed nets have wires; the database is not routed"
}

set reserved [check_reserved_tracks]
set layers [check_signal_layers]
if {$reserved || $layers} {
  error "routed check: $reserved shapes at reserved M7 tracks, $layers signal shapes above M7"
}
utl::info FLW 952 "routed check: clean"
