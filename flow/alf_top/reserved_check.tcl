# Counts the top's M7 shapes that lie on a reserved track or closer to one than
# the layer's spacing: supply wires and their vias, pins, and signal wires.
proc check_reserved_tracks {{limit 20}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  set first [expr {round($::top_reserved_first * $dbu)}]
  set pitch [expr {round($::top_reserved_pitch * $dbu)}]
  set keepout [expr {round(($::top_reserved_width / 2.0) * $dbu) + [$m7 getSpacing]}]

  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach part [$box getViaBoxes] {
            if {[$part getTechLayer] eq $m7} {
              lappend shapes [list [$net getName] [$part xMin] [$part xMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$net getName] [$box xMin] [$box xMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $m7} {
              lappend shapes [list [$net getName] [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend shapes [list [$net getName] [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # a shape fails when the nearest reserved track's centre lies less than the keep-out from it
  set faults 0
  foreach shape $shapes {
    lassign $shape name low high
    set index [expr {int(floor(double($low - $keepout - $first) / $pitch))}]
    set track [expr {$first + ($index + 1) * $pitch}]
    if {$track < $high + $keepout} {
      if {$faults < $limit} {
        utl::warn FLW 920 "$name: M7 shape [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um meets the reserved track at [expr {$track / double($dbu)}] um"
      }
      incr faults
    }
  }
  utl::info FLW 921 "reserved M7 tracks: [llength $shapes] shapes of the top checked, $faults on or beside a reserved track"
  return $faults
}
