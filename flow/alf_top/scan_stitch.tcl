# the top's own chains, stitched by location after global placement: chain 24
# holds the core_clk flops and chain 25 the fab_clk flops; each runs from the
# west end to the east end in columns, up one column and down the next
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::stitch_column [expr {round(6.0 * $dbu)}]
set chains {24 core_clk 25 fab_clk}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc column_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend keyed [list [expr {$x / $::stitch_column}] $y $flop]
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend ordered {*}[lmap item $members {lindex $item 2}]
    set upward [expr {!$upward}]
  }
  return $ordered
}

set domains [dict create core_clk {} fab_clk {}]
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[dict exists $domains $source]} {
    dict lappend domains $source $inst
  } else {
    lappend strays [$inst getName]
  }
}
if {[llength $strays]} {
  error "scan: [llength $strays] scan flops reach neither clock port: [lrange $strays 0 9]"
}

# the RTL ties these scan_out ports low: free them, then remove the tie cells
# and port buffers that now drive nothing
set idle {}
foreach {chain clock} $chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    lappend idle $net
  }
}
while {[llength $idle]} {
  set net [lindex $idle 0]
  set idle [lrange $idle 1 end]
  if {[lsearch -exact [$block getNets] $net] < 0 || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loaded 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } elseif {[$term isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach inst $drivers {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend idle [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

foreach {chain clock} $chains {
  set order [column_order [dict get $domains $clock]]
  if {![llength $order]} {
    error "scan: no scan flop on $clock for chain $chain"
  }

  # a chain must not end on a synchronizer's first stage, whose capture the
  # crossing check would then see at the port
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match {*.first*} [string map {\\ {}} [[lindex $order $last] getName]]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }

  # the last flop drives the port through a buffer at the pin
  set taken [$block findNet "scan_out\[$chain\]"]
  if {$taken ne "NULL"} {
    $taken rename "scan_out_${chain}_tie"
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$block findBTerm "scan_out\[$chain\]"] connect $port_net
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $driver setLocation [expr {[$pin_box xMin] - 4 * $dbu}] [$pin_box yMin]
  $driver setPlacementStatus PLACED
  utl::info FLW 902 "scan: chain $chain ($clock) holds [llength $order] flops"
}

# scan_en reaches the SE pins through the buffer tree that the repair of the
# port's fanout built before global placement; the walk checks that every
# flop's SE pin hangs on it and that no net of it is wide
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set reached 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      lappend frontier [[$inst findITerm Y] getNet]
    } elseif {[[$term getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      incr reached
    }
  }
}
set flops [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains fab_clk]]}]
if {$reached != $flops || $widest > 64} {
  error "scan: scan_en reaches $reached of $flops scan flops, widest net $widest loads"
}
utl::info FLW 903 "scan: scan_en reaches all $reached scan flops through $buffers buffers, at most $widest loads a net"
