read_db $::env(DB)

# the partition's grid makes supply pins only where its straps meet the
# outline; the top joins every strap from above, so each one becomes a pin
if {$::env(STRAP_PINS) ne ""} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(STRAP_PINS)]
  foreach name {VDD VSS} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {$straps < 10} {
      error "handoff: $name has $straps straps on $::env(STRAP_PINS)"
    }
    puts "handoff: $straps straps of $name on $::env(STRAP_PINS) made pins"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
