# The reserved-track check must find a supply strap and a signal wire that
# are put on reserved tracks of a clean grid.
source $::env(TOP_PLAN)
source [file join [file dirname [info script]] reserved_check.tcl]
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
if {[check_reserved_tracks]} {
  error "selftest: the grid must be clean before the faults are put in"
}

# a VDD strap and a signal wire, each centred on a reserved track in the spine
set half [expr {round($::top_reserved_width * $dbu / 2)}]
set track [expr {round(($::top_reserved_first + 1000 * $::top_reserved_pitch) * $dbu)}]
set bottom [expr {round([lindex $::top_rows 0] * $dbu)}]
set top [expr {round([lindex $::top_rows 1] * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$track - $half}] $bottom [expr {$track + $half}] $top STRIPE

set net [odb::dbNet_create $block selftest_signal]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
set wire_track [expr {$track + 20 * round($::top_reserved_pitch * $dbu)}]
$encoder addPoint $wire_track $bottom
$encoder addPoint $wire_track $top
$encoder end

set faults [check_reserved_tracks]
if {$faults != 2} {
  error "selftest: the check found $faults faults, not the 2 that were put in"
}
utl::info FLW 923 "selftest: the check found both faults"
