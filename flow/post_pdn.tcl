# after the grid: every M1 rail segment gets its M1-M2 vias (see rail_vias.tcl),
# and no M4-M5 via on a memory's supply pin comes near its signal pins (see
# memory_vias.tcl)
source [file join [file dirname [info script]] rail_vias.tcl]
source [file join [file dirname [info script]] memory_vias.tcl]
set block [ord::get_db_block]
::add_missing_rail_vias $block
::check_rail_vias $block
::repair_memory_vias $block
::check_memory_vias $block
