# M4-M5 grid vias on the memories' M4 supply pins.
#
# A memory's supply pins end 48 nm short of its pin edge, and every fourth
# signal pin sits on the same track in that gap. Where an M5 strap crosses
# the pin edge, the grid centres its via in the strap's overlap with the
# supply pin, and the via's M4 then ends 37 nm from the signal pin and from
# the wire that leaves it, under the deck's 40 nm end spacing on M4
# (M4.S.2), and the same holds for a signal pin on a neighbouring track
# (M4.S.3). Such a via is moved along the strap, away from the pin edge, or
# taken out where the pin or the strap leaves no room.

set ::memory_via_spacing 48

# memory instances: the placed blocks with M4 signal pins
proc ::memory_instances {block} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }
  return $memories
}

# a master rectangle in the block's coordinates, for the orientations that
# the floorplan uses
proc ::memory_rect {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set ox [$origin xMin]
  set oy [$origin yMin]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
    R180 {
      return [list [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}] [expr {$ox + $width - $x0}] [expr {$oy + $height - $y0}]]
    }
    MX {
      return [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]]
    }
    MY {
      return [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]]
    }
    default {
      error "memory vias: [$inst getName] has orientation [$inst getOrient]"
    }
  }
}

# {kind rect} of each M4 pin shape of a memory; kind is signal or supply
proc ::memory_pin_rects {inst} {
  set rects {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind signal
    if {[$mterm getSigType] in {POWER GROUND}} {
      set kind supply
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        lappend rects [list $kind [::memory_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $rects
}

proc ::via_layer_box {box layer} {
  foreach shape [$box getViaBoxes] {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  error "memory vias: a via has no $layer shape"
}

# horizontal gap between two rectangles on tracks less than 96 nm apart,
# which the deck's end and tip-to-tip rules on M4 (M4.S.2, M4.S.3) judge;
# farther apart, they don't meet
proc ::rect_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  if {$dy >= 96} {
    return 1e9
  }
  return [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
}

proc ::rect_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# {box inst via_m4 signal_rect distance} of each M4-M5 supply via that lies
# closer than the spacing to a memory's signal pin
proc ::memory_vias_near_signal_pins {block} {
  set spacing $::memory_via_spacing
  set memories {}
  foreach inst [::memory_instances $block] {
    lappend memories [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] \
      [::memory_pin_rects $inst]]
  }
  set near {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "memory vias: no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [::rail_via_bottom $box] ne "M4"} {
          continue
        }
        set m4 [::via_layer_box $box M4]
        foreach memory $memories {
          lassign $memory inst x0 y0 x1 y1 rects
          if {[$box xMax] < $x0 - $spacing || [$box xMin] > $x1 + $spacing || [$box yMax] < $y0 - $spacing || [$box yMin] > $y1 + $spacing} {
            continue
          }
          foreach item $rects {
            lassign $item kind rect
            if {$kind ne "signal"} {
              continue
            }
            set distance [::rect_distance $m4 $rect]
            if {$distance < $spacing} {
              lappend near [list $box $inst $m4 $rect $distance]
            }
          }
        }
      }
    }
  }
  return $near
}

# the strap that a via joins: the M5 shape of its own special wire under it
proc ::via_strap {box} {
  set m5 [::via_layer_box $box M5]
  foreach wire [[$box getSWire] getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
      continue
    }
    set strap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {[::rect_inside $m5 $strap]} {
      return $strap
    }
  }
  return {}
}

# moves each via that lies too close to a signal pin along x, away from the
# pin, so that it keeps the spacing and stays inside its supply pin and its
# strap; takes it out where it can't; returns {moved removed}
proc ::repair_memory_vias {block} {
  set moved 0
  set removed 0
  set done {}
  foreach item [::memory_vias_near_signal_pins $block] {
    lassign $item box inst m4 signal distance
    if {[dict exists $done $box]} {
      continue
    }
    dict set done $box 1
    lassign $m4 mx0 my0 mx1 my1
    lassign $signal sx0 sy0 sx1 sy1
    set deficit [expr {int(ceil($::memory_via_spacing - $distance))}]
    set shift [expr {$sx0 >= $mx1 ? -$deficit : $deficit}]
    set shifted [list [expr {$mx0 + $shift}] $my0 [expr {$mx1 + $shift}] $my1]
    set m5 [::via_layer_box $box M5]
    lassign $m5 tx0 ty0 tx1 ty1
    set shifted_m5 [list [expr {$tx0 + $shift}] $ty0 [expr {$tx1 + $shift}] $ty1]
    set in_pin 0
    foreach pin [::memory_pin_rects $inst] {
      lassign $pin kind rect
      if {$kind eq "supply" && [::rect_inside $shifted $rect]} {
        set in_pin 1
      }
    }
    set strap [::via_strap $box]
    set clear 1
    foreach pin [::memory_pin_rects $inst] {
      lassign $pin kind rect
      if {$kind eq "signal" && [::rect_distance $shifted $rect] < $::memory_via_spacing} {
        set clear 0
      }
    }
    set swire [$box getSWire]
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set type [$box getWireShapeType]
    lassign [$box getViaXY] vx vy
    odb::dbSBox_destroy $box
    if {$in_pin && $clear && [llength $strap] && [::rect_inside $shifted_m5 $strap]} {
      odb::dbSBox_create $swire $via [expr {$vx + $shift}] $vy $type
      incr moved
    } else {
      incr removed
    }
  }
  utl::info FLW 943 "memory vias: $moved M4-M5 vias moved and $removed taken out to keep $::memory_via_spacing nm from the memories' signal pins"
  return [list $moved $removed]
}

# fails, naming each, if an M4-M5 supply via lies too close to a memory's signal pin
proc ::check_memory_vias {block} {
  set near [::memory_vias_near_signal_pins $block]
  foreach item [lrange $near 0 9] {
    lassign $item box inst m4 signal distance
    utl::warn FLW 944 "memory vias: a via at ([expr {[lindex $m4 0] / 1000.0}], [expr {[lindex $m4 1] / 1000.0}]) um lies $distance nm from a signal pin of [$inst getName]"
  }
  if {[llength $near]} {
    error "memory vias: [llength $near] M4-M5 vias lie closer than $::memory_via_spacing nm to a memory's signal pin"
  }
  utl::info FLW 945 "memory vias: every M4-M5 via keeps $::memory_via_spacing nm from the memories' signal pins"
}
