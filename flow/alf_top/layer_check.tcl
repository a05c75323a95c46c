# Counts signal wires and vias above M7: M8 and M9 carry the grid alone.
proc check_signal_layers {{limit 20}} {
  set block [ord::get_db_block]
  set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  set faults 0
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [lmap part [$via getBoxes] {$part getTechLayer}]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
          if {$faults < $limit} {
            utl::warn FLW 950 "[$net getName]: signal shape on [$layer getName]"
          }
          incr faults
          break
        }
      }
    }
  }
  utl::info FLW 951 "signal layers: $wires routed signal nets checked, $faults shapes above M7"
  return $faults
}
