# each chain keeps the flops that the stitch gave it at placement, reordered
# so that neighbours share a leaf of the clock tree (the net at their CLK
# pins, clock gate outputs included), since a shift path between two leaves
# sees their skew as hold that the repair pays for in buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::group_column [expr {round(12.0 * $dbu)}]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf {flop} {
  [$flop findITerm CLK] getNet
}

proc same_leaf_pairs {order} {
  set count 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[leaf $previous] eq [leaf $next]} {
      incr count
    }
  }
  return $count
}

# the first driver behind a net that is not a buffer, as {net inst}; inst is
# empty where a port drives the net
proc through_buffers {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} {
        error "scan: [$net getName] has no driver"
      }
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![string match BUF* [master_of $inst]]} {
      return [list $net $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# points {x y item}: columns from west to east (or east to west), upwards in
# one column and downwards in the next
proc column_order {points {eastward 1}} {
  set keyed [lmap point $points {list [expr {[lindex $point 0] / $::group_column}] {*}$point}]
  set columns [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$eastward} {
    set columns [lreverse $columns]
  }
  set ordered {}
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend ordered {*}[lmap item $members {lindex $item 3}]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# out west through the north half and back east through the south half
proc loop_order {points} {
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  concat [column_order [lrange $points $half end] 0] [column_order [lrange $points 0 [expr {$half - 1}]] 1]
}

# the chains as the stitch left them, walked back from each scan_out pin
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {master_of $inst}] SDFH*]]
set chains {}
set tails {}
set heads {}
set seen 0
for {set chain 0} {$chain < 26} {incr chain} {
  # the new last flop drives the port buffer itself: a buffer behind it may
  # also drive the old last flop's functional loads
  set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} {
    error "scan: scan_out\[$chain\] has no buffer"
  }
  set sink [[$driver getInst] findITerm A]
  lassign [through_buffers [$sink getNet]] net inst
  if {$inst eq "" || ![string match SDFH* [master_of $inst]]} {
    error "scan: chain $chain does not end on a scan flop"
  }
  set order {}
  while 1 {
    lappend order $inst
    if {[llength $order] > $scan_flops} {
      error "scan: chain $chain does not end"
    }
    lassign [through_buffers [[$inst findITerm SI] getNet]] head source
    if {$source eq "" || ![string match SDFH* [master_of $source]]} {
      break
    }
    set inst $source
  }
  set order [lreverse $order]

  # chains 24 and 25 start at their scan_in pin, the others at scan_out_q
  if {$chain >= 24} {
    if {$source ne "" || [lsearch -exact [lmap bterm [$head getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
      error "scan: chain $chain does not start at scan_in\[$chain\]"
    }
  } else {
    # synthesis may invert scan_out_q with a clock inverter (CKINVDC) too
    if {[regexp {^(CK)?INV} [master_of $source]]} {
      set source [lindex [through_buffers [[$source findITerm A] getNet]] 1]
    }
    if {$source eq "" || ![string match "scan_out_q\\\[$chain\\\]*" [plain_name $source]]} {
      error "scan: chain $chain does not start at scan_out_q\[$chain\]"
    }
  }
  dict set chains $chain $order
  dict set tails $chain $sink
  dict set heads $chain $head
  incr seen [llength $order]
}

if {$seen != $scan_flops} {
  error "scan: the chains hold $seen flops, the design $scan_flops scan flops"
}

# per chain: flops grouped by leaf, the leaves in the chain's direction, and
# in each leaf the flops along the line from the leaf before to the one after
set total_before 0
set total_after 0
set total_pairs 0
set total_leaves 0
set released {}
dict for {chain order} $chains {
  set groups [dict create]
  foreach flop $order {
    dict lappend groups [leaf $flop] $flop
  }
  set points {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set count [llength $members]
    lappend points [list [expr {$x / $count}] [expr {$y / $count}] $net]
    dict set middle $net [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set leaves [expr {$chain < 24 ? [loop_order $points] : [column_order $points]}]

  set new {}
  set count [llength $leaves]
  for {set index 0} {$index < $count} {incr index} {
    set net [lindex $leaves $index]
    lassign [dict get $middle [lindex $leaves [expr {max(0, $index - 1)}]]] fromx fromy
    lassign [dict get $middle [lindex $leaves [expr {min($count - 1, $index + 1)}]]] tox toy
    if {$fromx == $tox && $fromy == $toy} {
      set tox [expr {$fromx + 1}]
    }
    set keyed {}
    foreach flop [dict get $groups $net] {
      lassign [centre $flop] x y
      lappend keyed [list [expr {double($x - $fromx) * ($tox - $fromx) + double($y - $fromy) * ($toy - $fromy)}] $flop]
    }
    lappend new {*}[lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  }

  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $new] - 1}]
  while {$last > 0 && [string match {*.first*} [plain_name [lindex $new $last]]]} {
    incr last -1
  }
  set new [concat [lreplace $new $last $last] [list [lindex $new $last]]]

  set net [dict get $heads $chain]
  foreach flop $new {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $net} {
      lappend released [$input getNet]
      $input disconnect
      $input connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  set sink [dict get $tails $chain]
  if {[$sink getNet] ne $net} {
    lappend released [$sink getNet]
    $sink disconnect
    $sink connect $net
  }

  set before [same_leaf_pairs $order]
  set after [same_leaf_pairs $new]
  set pairs [expr {[llength $order] - 1}]
  incr total_before $before
  incr total_after $after
  incr total_pairs $pairs
  incr total_leaves [dict size $groups]
  utl::info FLW 905 "scan: chain $chain, [llength $order] flops on [dict size $groups] leaves, $before of $pairs neighbour pairs on one leaf before the re-stitch, $after after"
}

# buffers of the old order that now drive nothing
set removed 0
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || ![string match BUF* [master_of $driver]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend released $input
  }
}
utl::info FLW 906 "scan: re-stitched $seen flops on $total_leaves leaves, $total_before of $total_pairs neighbour pairs on one leaf before, $total_after after, $removed buffers removed"
