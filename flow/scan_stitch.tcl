# four scan chains on core_clk, stitched by location after global placement;
# chain c takes the flops of the c-th quarter of the width, runs down the west
# half of its strip and back up the east half, so both of its ends lie near the
# scan pins on the north edge
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set band_height 8.64

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows of flops in bands of fixed height, alternating in x from band to band
proc serpentine {flops downward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set band [expr {int($y / $::band_dbu)}]
    lappend keyed [list $band $x $flop]
  }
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

set ::band_dbu [expr {$band_height * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: $total scan flops for $chain_count chains"
}

# the RTL ties the scan_out ports low: free the ports, then remove the tie
# cells and port buffers that now drive nothing
set idle {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lmap item [lrange $flops $first $last] {lindex $item 1}]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]

  # scan_in[c] feeds the first flop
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

  # the last flop drives scan_out[c] through a buffer; buffer removal may have
  # left the port's name on a tie net that other pins still read
  set taken [$block findNet "scan_out\[$chain\]"]
  if {$taken ne "NULL"} {
    $taken rename "scan_out_${chain}_tie"
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    error "scan: the net name scan_out\[$chain\] is taken"
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $port_net
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 4 * [$block getDbUnitsPerMicron]}]
  $driver setPlacementStatus PLACED
  utl::info FLW 902 "scan: chain $chain holds [llength $order] flops"
}

# scan_en reaches the SE pins through a tree of buffers, 24 loads to a buffer,
# each buffer at the centre of the loads it drives
set enable_terms {}
foreach item $flops {
  lappend enable_terms [[lindex $item 1] findITerm SE]
}
set enable_net [[lindex $enable_terms 0] getNet]
set level 0
while {[llength $enable_terms] > 24} {
  set keyed [lmap term $enable_terms {
    set inst [$term getInst]
    list {*}[centre $inst] $term
  }]
  set groups [list $keyed]
  while {[llength [lindex $groups 0]] > 24} {
    set split {}
    foreach group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set group [lsort -real -index [expr {$wide ? 0 : 1}] $group]
      set middle [expr {[llength $group] / 2}]
      lappend split [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $split]
  }
  set next {}
  set index 0
  foreach group $groups {
    set name "scan_enable_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set branch [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $branch
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $branch
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  utl::info FLW 903 "scan: scan_en tree level $level has $index buffers"
  set enable_terms $next
  incr level
}
foreach term $enable_terms {
  $term connect $enable_net
}
