# The top's clock distribution (specification, section Clocking, Top).
#
# core_clk: a root at the west pin and a trunk of buffers at fixed places
# along the spine's middle to the farthest pair of partition clock pins, a
# station at each pair and the rest at most CLOCK_TRUNK_STEP um apart. Each
# pair has a tap amid its two pins. A nearer pair's tap is fed from its
# station through pad stages of the trunk's master and pitch, folded east
# and back in the spine, so that every partition pin lies behind the same
# stages and lengths of wire and the match holds at both corners.
#
# The top's own registers and clock gates are grouped by the trunk station
# nearest them. Each group's tap is fed from a branch beside its nearest
# pair's tap through a delay of wire-dominated LVT stages (the trunk's master, a
# trunk step of wire each, folded about the group) and cell-dominated RVT
# stages, in numbers solved from the partitions' timing views at SS and FF
# together, so that the group's registers arrive with the partitions' at
# both corners (design review, C5). A group's clock gates hang on a tap of
# their own, CLOCK_GATE_LEAD short stages earlier, since a gate and the
# leaf below it stand where a leaf alone stands.
#
# fab_clk: a root at the east pin and a chain at most CLOCK_TRUNK_STEP um a
# stage to a tap amid its registers.
#
# The tree builder builds only the level below each group tap, gate tap
# and clock gate.
global unit distribution
set block [ord::get_db_block]
set distribution {}
source [file join [file dirname [info script]] .. clock_cells.tcl]

set step $::env(CLOCK_TRUNK_STEP)
set trunk_master $::env(CLOCK_TRUNK_MASTER)
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $unit + 2.0}]
set die_x1 [expr {[$die xMax] / $unit - 2.0}]
set spine_y [expr {[$die yMax] / $unit / 2.0}]

# the views' greatest clock tree path at a 20 ps slew on the clock pin, as
# the top's tree has matched it since release 1.0; the least is a memory's
# early clock and not a register's
proc view_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> row]} {
    error "clock: $lib gives no max_clock_tree_path"
  }
  lindex [split $row ,] 3
}
set insertion [list [view_insertion $::env(TOP_STRIPE_SLOW_LIB)] [view_insertion $::env(TOP_STRIPE_FAST_LIB)]]

# stage delays at SS and FF (ps): the pair tap, the branch beside it, a long
# and a short delay stage, and a group tap with the leaf level below it
set figures [dict create {*}$::env(CLOCK_STAGE_FIGURES)]
foreach key {tap branch long short leaf} {
  if {![dict exists $figures $key] || [llength [dict get $figures $key]] != 2} {
    error "clock: CLOCK_STAGE_FIGURES gives no SS and FF figure for $key"
  }
}

# the delay of a group's chain at SS and FF: the pair tap's stage and the
# partition's insertion, less the branch, the group tap and its leaf level;
# a long and a short stage differ in their ratio, so two counts meet both
# corners
proc delay_counts {insertion figures} {
  set need {}
  foreach corner {0 1} {
    lappend need [expr {[lindex [dict get $figures tap] $corner] + [lindex $insertion $corner] \
      - [lindex [dict get $figures branch] $corner] - [lindex [dict get $figures leaf] $corner]}]
  }
  lassign [dict get $figures long] long_ss long_ff
  lassign [dict get $figures short] short_ss short_ff
  lassign $need need_ss need_ff
  set det [expr {$long_ss * $short_ff - $long_ff * $short_ss}]
  if {abs($det) < 1e-6} {
    error "clock: the long and short stages have one SS/FF ratio"
  }
  set long [expr {max(0, round(($need_ss * $short_ff - $need_ff * $short_ss) / $det))}]
  # the short count that leaves the least error at the worse corner
  set best ""
  for {set short 0} {$short <= 12} {incr short} {
    set error [expr {max(abs($need_ss - $long * $long_ss - $short * $short_ss), \
      abs($need_ff - $long * $long_ff - $short * $short_ff))}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $short $error]
    }
  }
  list $long [lindex $best 0] $need
}
lassign [delay_counts $insertion $figures] long_stages short_stages need
utl::info FLW 932 [format "clock: partition insertion %.1f / %.1f ps at SS / FF from the views; group delay %.1f / %.1f ps by %d long and %d short stages" \
  {*}$insertion {*}$need $long_stages $short_stages]

# sinks of core_clk: the partitions' pins, the registers and the clock gates
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set sinks {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  lassign [point_of $term] x y
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [list [pin_name $term] $x $y]
  } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
    lappend sinks [list [pin_name $term] $x $y [string match ICG* $master]]
  } else {
    error "clock: [$inst getName] ($master) on core_clk before the tree"
  }
}
if {[llength $partition_pins] != 6 || [llength $sinks] < 1000} {
  error "clock: [llength $partition_pins] partition pins and [llength $sinks] registers and gates on core_clk"
}

# pairs of partition pins by their x
set pairs [dict create]
foreach item $partition_pins {
  lassign $item pin x y
  dict lappend pairs [format %.0f $x] $pin
}
set pair_xs [lsort -real [dict keys $pairs]]
dict for {x pins} $pairs {
  if {[llength $pins] != 2} {
    error "clock: [llength $pins] partition pins at x = $x"
  }
}

# trunk stations: the pairs, and points between at most a step apart
lassign [point_of [lindex [$clock_port getBPins] 0]] pin_x pin_y
set root_x [expr {max($die_x0, $pin_x + 3.0)}]
set stations [list $root_x]
set pair_station [dict create]
set last $root_x
foreach x $pair_xs {
  set parts [expr {max(1, int(ceil(double($x - $last) / $step - 0.05)))}]
  for {set part 1} {$part <= $parts} {incr part} {
    lappend stations [expr {$last + double($x - $last) * $part / $parts}]
  }
  dict set pair_station $x [expr {[llength $stations] - 1}]
  set last $x
}
set trunk_length [expr {[llength $stations] - 1}]

# group the top's sinks by their nearest station, the root's included
set groups [dict create]
foreach item $sinks {
  set x [lindex $item 1]
  set best 0
  for {set index 1} {$index < [llength $stations]} {incr index} {
    if {abs([lindex $stations $index] - $x) < abs([lindex $stations $best] - $x)} {
      set best $index
    }
  }
  dict lappend groups $best $item
}

# built from the leaves up: the taps first, then the chains and the trunk
# ahead of them; ::pending holds the pins that each station's net feeds
proc centroid_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# each group: its tap amid its registers, its gates' tap, the short stages
# and the long stages folded about the group, fed by its nearest pair's
# branch
set pair_chains [dict create]
set group_master $::env(CLOCK_GROUP_MASTER)
set short_master $::env(CLOCK_SHORT_MASTER)
set short_pitch $::env(CLOCK_SHORT_PITCH)
set gate_lead $::env(CLOCK_GATE_LEAD)
set group_nets {}
set gate_nets {}
dict for {station items} $groups {
  set registers {}
  set gates {}
  foreach item $items {
    if {[lindex $item 3]} {
      lappend gates $item
    } else {
      lappend registers $item
    }
  }
  lassign [centroid_of $items] group_x group_y
  # the chain's end loads, at its last short stage and at the gate lead
  set ends [dict create]
  if {[llength $registers]} {
    lassign [centroid_of $registers] x y
    set tap [add_buffer $group_master clock_group_$station [lmap item $registers {lindex $item 0}] $x $y]
    lappend group_nets [[[$tap findITerm Y] getNet] getName]
    dict lappend ends 0 [$tap getName]/A
  }
  if {[llength $gates]} {
    lassign [centroid_of $gates] x y
    set tap [add_buffer $group_master clock_gates_$station [lmap item $gates {lindex $item 0}] $x $y]
    lappend group_nets [[[$tap findITerm Y] getNet] getName]
    dict lappend ends $gate_lead [$tap getName]/A
    foreach item $gates {
      set gate [[ord::get_db_block] findInst [file dirname [lindex $item 0]]]
      lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  set loads [expr {[dict exists $ends 0] ? [dict get $ends 0] : {}}]
  for {set stage 1} {$stage <= $short_stages} {incr stage} {
    set x [expr {$group_x - $stage * $short_pitch}]
    if {![llength $loads]} {
      if {[dict exists $ends $stage]} {
        set loads [dict get $ends $stage]
      }
      continue
    }
    set loads [list [[add_buffer $short_master clock_short_${station}_$stage $loads $x $spine_y] getName]/A]
    if {[dict exists $ends $stage]} {
      lappend loads {*}[dict get $ends $stage]
    }
  }
  if {[dict exists $ends [expr {$short_stages + 1}]] || $gate_lead > $short_stages} {
    error "clock: CLOCK_GATE_LEAD ($gate_lead) is not below the $short_stages short stages"
  }
  # the nearest pair feeds the chain; the long stages end at the group,
  # and each lies a step from the one ahead of it, on the side of the pair
  set pair_x [lindex $pair_xs 0]
  foreach x $pair_xs {
    if {abs($x - $group_x) < abs($pair_x - $group_x)} {
      set pair_x $x
    }
  }
  set side [expr {$pair_x >= $group_x ? 1.0 : -1.0}]
  set fold_x [expr {$group_x + $side * $step}]
  if {$fold_x < $die_x0 || $fold_x > $die_x1} {
    set fold_x [expr {$group_x - $side * $step}]
  }
  for {set stage 1} {$stage <= $long_stages} {incr stage} {
    set x [expr {$stage % 2 ? $group_x : $fold_x}]
    set loads [list [[add_buffer $trunk_master clock_long_${station}_$stage $loads $x $spine_y] getName]/A]
  }
  dict lappend pair_chains $pair_x {*}$loads
}

set tap_master $::env(CLOCK_TAP_MASTER)
set station_loads [dict create]
set pair_index 0
foreach x $pair_xs {
  # the tap amid the pair's pins, and beside it a branch to the chains of the
  # groups that this pair feeds; every pair's last stage drives these two
  set tap [add_buffer $tap_master clock_pair_$pair_index [dict get $pairs $x] $x $spine_y]
  set loads [list [$tap getName]/A]
  if {[dict exists $pair_chains $x]} {
    set branch [add_buffer $tap_master clock_branch_$pair_index [dict get $pair_chains $x] $x $spine_y]
    lappend loads [$branch getName]/A
  }
  # pad stages folded east and back, as many as the trunk stages past this
  # pair's station, each the length of the trunk stage it stands for
  set station [dict get $pair_station $x]
  set pads [expr {$trunk_length - $station}]
  if {$pads % 2} {
    error "clock: the pair at x = $x needs an odd number of pad stages ($pads)"
  }
  for {set pad $pads} {$pad >= 1} {incr pad -1} {
    set length [expr {[lindex $stations [expr {$station + $pad}]] - [lindex $stations [expr {$station + $pad - 1}]]}]
    set pad_x [expr {$pad % 2 ? $x + $length : $x}]
    set loads [list [[add_buffer $trunk_master clock_pad_${pair_index}_$pad $loads $pad_x $spine_y] getName]/A]
  }
  dict lappend station_loads $station {*}$loads
  incr pair_index
}

# the trunk, from the farthest station back to the root's first stage
set load ""
for {set station $trunk_length} {$station >= 1} {incr station -1} {
  set loads [expr {[dict exists $station_loads $station] ? [dict get $station_loads $station] : {}}]
  if {$load ne ""} {
    lappend loads $load
  }
  set load [[add_buffer $trunk_master clock_trunk_$station $loads [lindex $stations $station] $spine_y] getName]/A
}
set root [add_buffer $::env(CLOCK_ROOT_MASTER) clock_root [list $load] $root_x $pin_y]
if {[llength [$clock_net getITerms]] != 1} {
  error "clock: core_clk drives [llength [$clock_net getITerms]] pins besides the root"
}

# fab_clk: a root at the east pin and a chain to a tap amid its registers
set fab_port [$block findBTerm fab_clk]
set fab_net [$fab_port getNet]
set fab_registers {}
foreach term [$fab_net getITerms] {
  set master [[[$term getInst] getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} {
    error "clock: [[$term getInst] getName] ($master) on fab_clk before the tree"
  }
  lappend fab_registers [list [pin_name $term] {*}[point_of $term]]
}
lassign [centroid_of $fab_registers] fab_x fab_y
set tap [add_buffer $::env(CLOCK_GROUP_MASTER) clock_fab_tap [lmap item $fab_registers {lindex $item 0}] $fab_x $spine_y]
lappend group_nets [[[$tap findITerm Y] getNet] getName]
lassign [point_of [lindex [$fab_port getBPins] 0]] fab_pin_x fab_pin_y
set fab_root_x [expr {min($die_x1, $fab_pin_x - 3.0)}]
set stages [expr {max(0, int(ceil(abs($fab_root_x - $fab_x) / $step - 0.05)) - 1)}]
set load [$tap getName]/A
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set x [expr {$fab_root_x + ($fab_x - $fab_root_x) * $stage / ($stages + 1)}]
  set load [[add_buffer $trunk_master clock_fab_$stage [list $load] $x $spine_y] getName]/A
}
add_buffer $::env(CLOCK_ROOT_MASTER) clock_fab_root [list $load] $fab_root_x $fab_pin_y

# legal places, then fixed; the tree builder and the repairs keep the nets
# above the group taps, which run on M6 and M7
detailed_placement
set held {}
foreach inst $distribution {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  if {[lsearch -exact $group_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held [$net getName]
  }
}
source $::env(NET_LAYERS_TCL)
hold_net_layers M6 M7 $held
utl::info FLW 933 [format "clock: %d distribution buffers, %d trunk stations, %d top groups, %d clock gates" \
  [llength $distribution] $trunk_length [dict size $groups] [llength $gate_nets]]

set ::env(CTS_ARGS) [list -clk_nets [concat $group_nets $gate_nets] -sink_clustering_size $::env(CLOCK_LEAF_FANOUT) \
  -sink_clustering_buffer $::env(CLOCK_LEAF_MASTER) -buf_list $::env(CLOCK_TREE_MASTERS) \
  -apply_ndr none -no_gate_clones -max_skew 30]
