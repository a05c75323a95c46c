# the top's scan flops, stitched by location after global placement; the
# core_clk flops are shared among the 25 core_clk chains, since chain k below
# 24 can take a segment of them after the partition's chain and scan_out_q[k]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::stitch_column [expr {round(6.0 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc synchronizer_first {inst} {
  string match {*.first*} [plain_name $inst]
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

# columns of 6 um taken west to east (or east to west), upwards in one
# column and downwards in the next
proc column_order {flops {eastward 1}} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend keyed [list [expr {$x / $::stitch_column}] $y $flop]
  }
  set ordered {}
  set upward 1
  set columns [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$eastward} {
    set columns [lreverse $columns]
  }
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend ordered {*}[lmap item $members {lindex $item 2}]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# a segment leaves its port register westwards through its north half and
# comes back east through its south half, so both ends lie at the east end
proc loop_order {flops} {
  set keyed [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 1]}]]
  set half [expr {[llength $keyed] / 2}]
  set south [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 0}]
  set north [lmap item [lrange $keyed $half end] {lindex $item 0}]
  concat [column_order $north 0] [column_order $south 1]
}

# a chain must not end on a synchronizer's first stage, whose capture the
# crossing check would then see at the port
proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [synchronizer_first [lindex $order $last]]} {
    incr last -1
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}

proc connect_chain {block head order chain} {
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }
  return $net
}

set domains [dict create core_clk {} fab_clk {}]
set strays {}
set port_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^scan_out_q\[([0-9]+)\]} [plain_name $inst] -> chain]} {
    dict set port_registers $chain $inst
  }
  if {![string match SDFH* $master]} {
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
if {[dict size $port_registers] != 24} {
  error "scan: [dict size $port_registers] scan_out_q registers found, not 24"
}

# the partition's chain j holds its scan flops j*N/4 to (j+1)*N/4 - 1, and
# scan_in_q and scan_out_q add a stage each
set netlist $::env(TOP_STRIPE_NETLIST)
set handle [open $netlist]
set stripe_flops [regexp -all -line {^\s*SDFHx\d+_ASAP7_75t_[RL]\s} [read $handle]]
close $handle
if {$stripe_flops == 0} {
  error "scan: no scan flop in the partition netlist $netlist"
}

# every chain below 24 is filled up to the mean length over the 25 core_clk
# chains, rounded up, and chain 24 takes the rest
set core [dict get $domains core_clk]
set stages [llength $core]
for {set chain 0} {$chain < 24} {incr chain} {
  set part [expr {$chain % 4}]
  dict set partition_stages $chain [expr {($part + 1) * $stripe_flops / 4 - $part * $stripe_flops / 4 + 2}]
  incr stages [dict get $partition_stages $chain]
}
set target [expr {($stages + 24) / 25}]
set segment_total 0
for {set chain 0} {$chain < 24} {incr chain} {
  dict set segment_size $chain [expr {max(0, $target - [dict get $partition_stages $chain])}]
  incr segment_total [dict get $segment_size $chain]
}
if {$segment_total > [llength $core]} {
  error "scan: the segments need $segment_total core_clk flops, the top has [llength $core]"
}

# the segments take the flops nearest the east end, where the port registers
# and scan_out pins are, and chain 24 the flops west of them; the chains on
# the south half of the east end take the south half of those flops, each a
# slice further west than the one before
set by_x [lmap item [lsort -integer -decreasing -index 1 [lmap flop $core {list $flop [lindex [centre $flop] 0]}]] {lindex $item 0}]

# chain 24 ends on the eight flops nearest the east end, since its last path,
# to the scan_out pin, has only the port's budget; the way east from its
# flops at the west end is then a path between two flops
set tail_size [expr {min(8, [llength $core] - $segment_total)}]
set east_flops [lrange $by_x 0 [expr {$tail_size - 1}]]
set pool [lrange $by_x $tail_size [expr {$tail_size + $segment_total - 1}]]
set chain_flops [dict create 24 [lrange $by_x [expr {$tail_size + $segment_total}] end]]

set by_anchor {}
for {set chain 0} {$chain < 24} {incr chain} {
  lassign [centre [dict get $port_registers $chain]] x y
  lappend by_anchor [list $chain $y]
}
set by_anchor [lmap item [lsort -integer -index 1 $by_anchor] {lindex $item 0}]
set south_chains [lrange $by_anchor 0 11]
set north_chains [lrange $by_anchor 12 end]
set south_count 0
foreach chain $south_chains {
  incr south_count [dict get $segment_size $chain]
}
set by_y [lmap item [lsort -integer -index 1 [lmap flop $pool {list $flop [lindex [centre $flop] 1]}]] {lindex $item 0}]
foreach chains [list $south_chains $north_chains] half [list [lrange $by_y 0 [expr {$south_count - 1}]] [lrange $by_y $south_count end]] {
  set half [lmap item [lsort -integer -decreasing -index 1 [lmap flop $half {list $flop [lindex [centre $flop] 0]}]] {lindex $item 0}]
  set start 0
  foreach chain [lsort -integer $chains] {
    set size [dict get $segment_size $chain]
    dict set chain_flops $chain [lrange $half $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# the RTL ties scan_out[25:24] low: free them, then remove the tie cells and
# port buffers that now drive nothing
set idle {}
foreach chain {24 25} {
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

# chains 24 and 25 run from their scan_in pin at the west end to a new
# buffer at their scan_out pin
foreach {chain clock} {24 core_clk 25 fab_clk} {
  if {$chain == 24} {
    set order [end_clear [concat [column_order [dict get $chain_flops 24]] [column_order $east_flops]]]
  } else {
    set order [end_clear [column_order [dict get $domains fab_clk]]]
  }
  if {![llength $order]} {
    error "scan: no scan flop on $clock for chain $chain"
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set head [$port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $head
  }
  set tail [connect_chain $block $head $order $chain]

  set taken [$block findNet "scan_out\[$chain\]"]
  if {$taken ne "NULL"} {
    $taken rename "scan_out_${chain}_tie"
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$block findBTerm "scan_out\[$chain\]"] connect $port_net
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $tail
  [$driver findITerm Y] connect $port_net
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $driver setLocation [expr {[$pin_box xMin] - 4 * $dbu}] [$pin_box yMin]
  $driver setPlacementStatus PLACED
  utl::info FLW 902 "scan: chain $chain ($clock) holds [llength $order] top flops, [llength $order] stages between the ports"
}

set longest [expr {[llength [dict get $chain_flops 24]] + $tail_size}]

# chains 0 to 23: the port buffer's input carries scan_out_q[k] through its
# output inverter; the segment is spliced in between, so that its first SI
# takes that net and its last QN drives the port buffer
for {set chain 0} {$chain < 24} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is driven by [$driver getName], not a port buffer"
  }
  set head [[$driver findITerm A] getNet]
  set source [[$head getFirstOutput] getInst]
  if {[string match INV* [[$source getMaster] getName]]} {
    set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$source ne [dict get $port_registers $chain]} {
    error "scan: the port buffer of scan_out\[$chain\] does not hang on scan_out_q\[$chain\]"
  }

  set order [end_clear [loop_order [dict get $chain_flops $chain]]]
  if {[llength $order]} {
    set tail [connect_chain $block $head $order $chain]
    [$driver findITerm A] connect $tail
  }
  set length [expr {[dict get $partition_stages $chain] + [llength $order]}]
  set longest [expr {max($longest, $length)}]
  utl::info FLW 902 "scan: chain $chain (core_clk) holds [llength $order] top flops, $length stages between the ports"
}

utl::info FLW 904 "scan: $stages core_clk stages over 25 chains with $stripe_flops scan flops in each partition, the longest chain $longest stages"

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
  set loads 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      lappend frontier [[$inst findITerm Y] getNet]
    } elseif {[[$term getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      incr reached
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set flops [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains fab_clk]]}]
if {$reached != $flops || $widest > 64} {
  error "scan: scan_en reaches $reached of $flops scan flops, widest net $widest loads"
}
utl::info FLW 903 "scan: scan_en reaches all $reached scan flops through $buffers buffers, at most $widest loads a net"
