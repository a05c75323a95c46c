# the four chains re-stitched on the built tree: each chain keeps its flops
# and its ends, and is ordered so that neighbours share the net at their CLK
# pins (a leaf of the tree, or a clock gate's output) wherever they can
set block [ord::get_db_block]
set ::restitch_unit [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 4

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# the flop or port behind a net, through buffers and inverters, as
# {source inversions cells}
proc scan_source {net} {
  set inversions 0
  set cells {}
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [list [lindex [$net getBTerms] 0] $inversions $cells]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $inversions $cells]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list NULL $inversions $cells]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list NULL $inversions $cells]
    }
  }
}

# chains as stitched from scan_in[c] to scan_out_buffer_c, and the
# buffers and inverters on their way
proc trace_chains {flops chain_count} {
  set block [ord::get_db_block]
  set next [dict create]
  set path_cells {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName] has an open SI"
    }
    lassign [scan_source $net] source inversions cells
    if {$source eq "NULL" || $inversions % 2} {
      error "scan: the SI of [$flop getName] is not fed by a flop or a port through buffers"
    }
    lappend path_cells {*}$cells
    if {[dict exists $next $source]} {
      error "scan: [$source getName] feeds two SI pins"
    }
    dict set next $source $flop
  }

  set chains {}
  set seen 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set output_buffer [$block findInst scan_out_buffer_$chain]
    if {$port eq "NULL" || $output_buffer eq "NULL"} {
      error "scan: chain $chain has no scan_in port or scan_out buffer"
    }
    lassign [scan_source [[$output_buffer findITerm A] getNet]] last inversions cells
    if {$last eq "NULL" || $inversions % 2} {
      error "scan: scan_out_buffer_$chain is not fed by a flop"
    }
    lappend path_cells {*}$cells
    set order {}
    set current $port
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend order $current
      if {[llength $order] > [llength $flops]} {
        error "scan: chain $chain loops"
      }
    }
    if {![llength $order] || [lindex $order end] ne $last} {
      error "scan: chain $chain does not end at scan_out_buffer_$chain"
    }
    lappend chains $order
    incr seen [llength $order]
  }
  if {$seen != [llength $flops]} {
    error "scan: the chains hold $seen of [llength $flops] scan flops"
  }
  list $chains [lsort -unique $path_cells]
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# neighbour pairs on one leaf and the flop-to-flop distance in um
proc chain_figures {order} {
  set shared 0
  set length 0.0
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[leaf_of $previous] eq [leaf_of $flop]} {
      incr shared
    }
    set length [expr {$length + [manhattan [scan_centre $previous] [scan_centre $flop]]}]
  }
  list $shared [expr {$length / $::restitch_unit}]
}

# a path through the flops of one leaf from the flop nearest to the entry
# point to the one nearest to the exit point, by nearest neighbour and 2-opt
proc leaf_path {flops entry exit} {
  if {[llength $flops] == 1} {
    return $flops
  }
  set points [lmap flop $flops {scan_centre $flop}]
  set count [llength $flops]
  set first 0
  set last -1
  for {set index 0} {$index < $count} {incr index} {
    if {[manhattan [lindex $points $index] $entry] < [manhattan [lindex $points $first] $entry]} {
      set first $index
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$index != $first && ($last < 0 || [manhattan [lindex $points $index] $exit] < [manhattan [lindex $points $last] $exit])} {
      set last $index
    }
  }

  set path [list $first]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index != $first && $index != $last} {
      lappend left $index
    }
  }
  while {[llength $left]} {
    set here [lindex $points [lindex $path end]]
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[manhattan [lindex $points [lindex $left $index]] $here] < [manhattan [lindex $points [lindex $left $best]] $here]} {
        set best $index
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend path $last

  # 2-opt with both ends held
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [lindex $points [lindex $path $i]]
        set b [lindex $points [lindex $path [expr {$i + 1}]]]
        set c [lindex $points [lindex $path $j]]
        set d [lindex $points [lindex $path [expr {$j + 1}]]]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d] - 1} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  lmap index $path {lindex $flops $index}
}

# leaves in bands of a leaf's pitch, alternating in x from band to band
proc leaf_serpentine {leaves centroids downward pitch} {
  set keyed [lmap leaf $leaves {
    lassign [dict get $centroids $leaf] x y
    list [expr {int($y / $pitch)}] $x $leaf
  }]
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set forward 1
  foreach band $bands {
    set row [lsearch -all -inline -index 0 -integer $keyed $band]
    set row [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
    lappend ordered {*}[lmap item $row {lindex $item 2}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# scan flops and their chains as stitched after placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
lassign [trace_chains $flops $chain_count] chains old_cells

set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  set input_driver [net_driver $first_net]
  if {$input_driver eq "NULL"} {
    set box [[lindex [$first_net getBTerms] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } else {
    set start [scan_centre [$input_driver getInst]]
  }
  set output_buffer [$block findInst scan_out_buffer_$chain]
  set end [scan_centre $output_buffer]

  # the chain's flops by leaf, each leaf at the centroid of those flops
  set members [dict create]
  foreach flop $order {
    dict lappend members [leaf_of $flop] $flop
  }
  set centroids [dict create]
  dict for {leaf group} $members {
    set xs 0.0
    set ys 0.0
    foreach flop $group {
      lassign [scan_centre $flop] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    dict set centroids $leaf [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
  }

  # leaves in two halves of equal flops, out through the one nearer the start
  # and back through the other
  set by_x [lsort -real -index 1 [lmap leaf [dict keys $members] {list $leaf [lindex [dict get $centroids $leaf] 0]}]]
  if {[lindex $start 0] > [lindex $end 0]} {
    set by_x [lreverse $by_x]
  }
  set outward {}
  set homeward {}
  set taken 0
  foreach item $by_x {
    set leaf [lindex $item 0]
    if {$taken < [llength $order] / 2} {
      lappend outward $leaf
    } else {
      lappend homeward $leaf
    }
    incr taken [llength [dict get $members $leaf]]
  }
  set xs [lmap flop $order {lindex [scan_centre $flop] 0}]
  set ys [lmap flop $order {lindex [scan_centre $flop] 1}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {max(sqrt($area / [dict size $members]), 1.0)}]
  set ys [lmap leaf [dict keys $members] {lindex [dict get $centroids $leaf] 1}]
  set downward [expr {[lindex $start 1] > ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set leaves [concat [leaf_serpentine $outward $centroids $downward $pitch] \
                [leaf_serpentine $homeward $centroids [expr {!$downward}] $pitch]]

  # flops within each leaf
  set new_order {}
  set here $start
  foreach leaf $leaves following [lrange $leaves 1 end] {
    set exit [expr {$following eq "" ? $end : [dict get $centroids $following]}]
    set path [leaf_path [dict get $members $leaf] $here $exit]
    lappend new_order {*}$path
    set here [scan_centre [lindex $path end]]
  }
  if {[lsort $new_order] ne [lsort $order]} {
    error "scan: chain $chain lost flops in the new order"
  }
  lappend new_chains [list $order $new_order $first_net $output_buffer [dict size $members]]
}

# rewire; the first SI keeps the net from scan_in
foreach item $new_chains {
  lassign $item order new_order first_net output_buffer
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set net $first_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName] has an open QN"
    }
  }
  set input [$output_buffer findITerm A]
  $input disconnect
  $input connect $net
}

# buffers and inverters of the old scan paths that now drive nothing
set removed 0
set idle [lmap inst $old_cells {$inst getName}]
while {[llength $idle]} {
  set inst [$block findInst [lindex $idle 0]]
  set idle [lrange $idle 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  incr removed
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL" && ![llength [$input getBTerms]]} {
    set driver [net_driver $input]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend idle [[$driver getInst] getName]
    }
  }
}

# traced again against the new orders
set traced [lindex [trace_chains $flops $chain_count] 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $new_chains $chain] order new_order first_net output_buffer leaf_count
  if {[lindex $traced $chain] ne $new_order} {
    error "scan: chain $chain as wired is not the new order"
  }
  lassign [chain_figures $order] shared_before length_before
  lassign [chain_figures $new_order] shared_after length_after
  utl::info FLW 905 [format "scan: chain %d, %d flops on %d leaves, neighbours on one leaf %d before and %d after, scan wire %.0f um before and %.0f um after" \
    $chain [llength $new_order] $leaf_count $shared_before $shared_after $length_before $length_after]
}
utl::info FLW 906 "scan: $removed buffers and inverters of the old scan paths removed"
