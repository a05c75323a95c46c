# the memory via check on a bad input: a copy of one M4-M5 grid via placed
# 37 nm from a memory's signal pin, on the supply pin in line with it, must
# fail the check
source [file join [file dirname [info script]] rail_vias.tcl]
source [file join [file dirname [info script]] memory_vias.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
::check_memory_vias $block

# a supply pin in line with a signal pin of the first memory
set inst [lindex [::memory_instances $block] 0]
set rects [::memory_pin_rects $inst]
set target {}
foreach signal $rects {
  lassign $signal kind srect
  if {$kind ne "signal"} {
    continue
  }
  foreach supply $rects {
    lassign $supply skind prect
    lassign $srect sx0 sy0 sx1 sy1
    lassign $prect px0 py0 px1 py1
    if {$skind eq "supply" && $sy0 >= $py0 && $sy1 <= $py1} {
      set target [list $srect $prect]
      break
    }
  }
  if {[llength $target]} {
    break
  }
}
if {![llength $target]} {
  error "memory vias selftest: [$inst getName] has no signal pin in line with a supply pin"
}
lassign $target srect prect

# the model: an M4-M5 via of the grid on that memory
set model {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [::rail_via_bottom $box] eq "M4"
          && [::rect_inside [::via_layer_box $box M4] [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]]} {
        set model $box
        break
      }
    }
    if {$model ne ""} {
      break
    }
  }
  if {$model ne ""} {
    break
  }
}
if {$model eq ""} {
  error "memory vias selftest: [$inst getName] has no M4-M5 grid via"
}
lassign [::via_layer_box $model M4] mx0 my0 mx1 my1
lassign [$model getViaXY] vx vy
lassign $srect sx0 sy0 sx1 sy1
lassign $prect px0 py0 px1 py1
if {$sx0 >= $px1} {
  set dx [expr {$sx0 - 37 - $mx1}]
} else {
  set dx [expr {$sx1 + 37 - $mx0}]
}
set dy [expr {($py0 + $py1) / 2 - ($my0 + $my1) / 2}]
set via [$model getTechVia]
if {$via eq "NULL"} {
  set via [$model getBlockVia]
}
odb::dbSBox_create [$model getSWire] $via [expr {$vx + $dx}] [expr {$vy + $dy}] [$model getWireShapeType]
if {![catch {::check_memory_vias $block} message]} {
  error "memory vias selftest: the check passed a via 37 nm from a signal pin"
}
puts "memory vias selftest: the check failed as it should: $message"
