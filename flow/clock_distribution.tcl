# The partition's clock distribution (specification, section Clocking): a
# root buffer at the clock pin, an H-tree of buffers at fixed places over the
# registers down to 2^CLOCK_TAP_LEVELS taps, a buffer ahead of each clock
# gate on an earlier level of the H-tree, and a chain to an early node for
# each group of memories. The tree builder then builds only the leaf level
# below each tap and each gate.
global unit distribution clock_memory_nodes
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set levels $::env(CLOCK_TAP_LEVELS)
set tap_master $::env(CLOCK_TAP_MASTER)
set node_master $::env(CLOCK_MEMORY_MASTER)

source [file join [file dirname [info script]] clock_cells.tcl]

# sinks on the clock net: the registers and the clock gates
set registers {}
set gates {}
foreach term [$clock_net getITerms] {
  set master [[[$term getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $term
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    lassign [point_of $term] x y
    lappend registers [list [pin_name $term] $x $y]
  } else {
    error "clock: [[$term getInst] getName] ($master) on core_clk before the tree"
  }
}
if {[llength $registers] < 1000 || [llength $gates] != 8} {
  error "clock: [llength $registers] registers and [llength $gates] clock gates on core_clk"
}

# the H-tree's cells: each level halves every cell of the level above at the
# median of its registers, across x at even levels and across y at odd
# ones, so that every tap drives the same number of registers and its leaf
# level comes out alike; a node stands midway between its two children
set cells [dict create 0 [list $registers]]
for {set level 1} {$level <= $levels} {incr level} {
  set axis [expr {($level - 1) % 2 ? 2 : 1}]
  set halves {}
  foreach cell [dict get $cells [expr {$level - 1}]] {
    set sorted [lsort -real -index $axis $cell]
    set middle [expr {[llength $sorted] / 2}]
    lappend halves [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
  }
  dict set cells $level $halves
}

proc centroid {cell} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $cell {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $cell]}] [expr {$sum_y / [llength $cell]}]
}

set points [dict create]
set index 0
foreach cell [dict get $cells $levels] {
  dict set points [list $levels $index] [centroid $cell]
  incr index
}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
  for {set index 0} {$index < (1 << $level)} {incr index} {
    lassign [dict get $points [list [expr {$level + 1}] [expr {2 * $index}]]] ax ay
    lassign [dict get $points [list [expr {$level + 1}] [expr {2 * $index + 1}]]] bx by
    dict set points [list $level $index] [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
  }
}

proc nearest_node {points level x y} {
  set best 0
  set best_distance 1e18
  for {set index 0} {$index < (1 << $level)} {incr index} {
    lassign [dict get $points [list $level $index]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

set distribution {}

# taps, each with the registers of its cell
set inputs [dict create]
set taps {}
set index 0
foreach cell [dict get $cells $levels] {
  lassign [dict get $points [list $levels $index]] x y
  set pins {}
  foreach item $cell {
    lappend pins [lindex $item 0]
  }
  set tap [add_buffer $tap_master clock_tap_$index $pins $x $y]
  lappend taps $tap
  dict lappend inputs [list [expr {$levels - 1}] [expr {$index / 2}]] [$tap getName]/A
  incr index
}

# the clock gates, sized up so that the tree builder needs fewer levels
# below them; a gate and its first buffer stand where a tap and its leaf
# would, so the gates are fed from the root by a buffer of their own
set gate_nets {}
set gate_pins {}
set gate_x 0.0
set gate_y 0.0
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
foreach term $gates {
  set inst [$term getInst]
  $inst swapMaster $gate_master
  lappend gate_pins [pin_name $term]
  lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  lassign [point_of $term] x y
  set gate_x [expr {$gate_x + $x / [llength $gates]}]
  set gate_y [expr {$gate_y + $y / [llength $gates]}]
}

# the H-tree's nodes, from the level above the taps to the centre; levels
# in CLOCK_WIRE_LEVELS are junctions of the wire alone, and their loads go
# up to the next buffered node. The centre's buffer stands at the pin, on
# the region's edge, and drives the wire to the centre itself.
set node_masters [dict create]
foreach {level master} $::env(CLOCK_NODE_MASTERS) {
  dict set node_masters $level $master
}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
  for {set index 0} {$index < (1 << $level)} {incr index} {
    set loads [dict get $inputs [list $level $index]]
    if {[lsearch -exact $::env(CLOCK_WIRE_LEVELS) $level] >= 0} {
      dict lappend inputs [list [expr {$level - 1}] [expr {$index / 2}]] {*}$loads
      continue
    }
    lassign [dict get $points [list $level $index]] x y
    if {$level == 0} {
      lassign [point_of [lindex [$clock_port getBPins] 0]] x y
      set y [expr {$y - 5.0}]
    }
    set node [add_buffer [dict get $node_masters $level] clock_node_${level}_$index $loads $x $y]
    if {$level} {
      dict lappend inputs [list [expr {$level - 1}] [expr {$index / 2}]] [$node getName]/A
    }
  }
}
if {[lsearch -exact $::env(CLOCK_WIRE_LEVELS) 0] >= 0} {
  set root_loads [dict get $inputs {-1 0}]
} else {
  set root_loads [list [$node getName]/A]
}
lassign [dict get $points {0 0}] centre_x centre_y

# early nodes for the memories: the band, the west and the east groups, each
# at the point of the register region nearest its clock pins, fed by a chain
# from the root with a repeater every CLOCK_NODE_STEP um; the memories' clock
# pins are on the nodes only while the nodes are inserted
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach item $registers {
  lassign $item - x y
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
  set x1 [expr {max($x1, $x)}]
  set y1 [expr {max($y1, $y)}]
}
set groups [dict create]
foreach name $::macro_clock_pins {
  set term [[$block findInst $name] findITerm clk]
  lassign [point_of $term] x y
  if {$y < $y0} {
    dict lappend groups band $term
  } elseif {$x < $centre_x} {
    dict lappend groups west $term
  } else {
    dict lappend groups east $term
  }
}
lassign [point_of [lindex [$clock_port getBPins] 0]] pin_x pin_y
set memory_loads {}
set clock_memory_nodes {}
dict for {group terms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach term $terms {
    lassign [point_of $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $term connect $clock_net
    lappend pins [pin_name $term]
  }
  set node_x [expr {min($x1, max($x0, $sum_x / [llength $terms]))}]
  set node_y [expr {min($y1, max($y0, $sum_y / [llength $terms]))}]
  set node [add_buffer $node_master clock_memory_$group $pins $node_x $node_y]
  set way [expr {abs($node_x - $pin_x) + abs($node_y - $pin_y)}]
  set stages [expr {int(ceil($way / $::env(CLOCK_NODE_STEP))) - 1}]
  set load [$node getName]/A
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / ($stages + 1)}]
    set x [expr {$pin_x + $share * ($node_x - $pin_x)}]
    set y [expr {$pin_y + $share * ($node_y - $pin_y)}]
    set load [[add_buffer $node_master clock_memory_${group}_$stage [list $load] $x $y] getName]/A
  }
  lappend memory_loads $load
  foreach term $terms {
    $term disconnect
  }
  lappend clock_memory_nodes $node
}

# the root at the pin, the core a row's height from the edge, drives the
# H-tree's first buffer beside it, the memory chains and the clock gates'
# buffer amid the gates
set gate_root [add_buffer $::env(CLOCK_ROOT_MASTER) clock_gate_root $gate_pins $gate_x $gate_y]
set root [add_buffer $::env(CLOCK_ROOT_MASTER) clock_root [concat $root_loads $memory_loads [list [$gate_root getName]/A]] \
  $pin_x [expr {$pin_y - 3.0}]]
if {[llength [$clock_net getITerms]] != 1} {
  error "clock: core_clk drives [llength [$clock_net getITerms]] pins besides the root"
}

# legal places, then fixed; the nets above the taps are kept by the tree
# builder and the repairs
detailed_placement
foreach inst $distribution {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  if {[lsearch -exact $taps $inst] < 0 && [lsearch -exact $clock_memory_nodes $inst] < 0} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [[[$tap findITerm Y] getNet] getName]
}

# the distribution's wires on M5 and M6, the partition's lowest resistance
set held {}
foreach inst $distribution {
  lappend held [[[$inst findITerm Y] getNet] getName]
}
source $::env(NET_LAYERS_TCL)
hold_net_layers M5 M6 $held
set ::clock_distribution_taps $taps
set ::clock_distribution_nodes {}
foreach inst $distribution {
  if {[string match clock_node_* [$inst getName]]} {
    lappend ::clock_distribution_nodes $inst
  }
}
utl::info FLW 921 [format "clock: %d distribution buffers, %d taps of %d registers each, %d gates, %d memory nodes" \
  [llength $distribution] [llength $taps] [expr {[llength $registers] >> $levels}] [llength $gate_nets] [llength $clock_memory_nodes]]

# the tree builder: the leaf level below each tap and each gate, one master
# and fanout for the leaf buffers
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $gate_nets] -sink_clustering_size $::env(CLOCK_LEAF_FANOUT) \
  -sink_clustering_buffer $::env(CLOCK_LEAF_MASTER) -buf_list $::env(CLOCK_TREE_MASTERS) \
  -apply_ndr none -no_gate_clones -max_skew 30]
