# the spare flops join the clock tree after it is built: their clock pins come
# off the clock net before the tree builder runs and each goes onto the
# nearest ungated leaf of its clock afterwards. As sinks of the tree builder
# 48 spare flops along the top's spine deepened its tree and raised its hold
# buffers from 4,541 to 7,322.

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc spare_clocks_detach {} {
  set ::spare_clock_ports [dict create]
  foreach flop [spare_flops] {
    set term [$flop findITerm CLK]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "spares: [$flop getName] is not clocked straight from a clock port"
    }
    dict set ::spare_clock_ports [$flop getName] [[lindex [$net getBTerms] 0] getName]
    $term disconnect
  }
  utl::info FLW 992 "spares: [dict size $::spare_clock_ports] spare flop clock pins taken off the clock nets"
}

# the clock port that a net reaches through buffers and inverters alone
proc spare_ungated_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc spare_clocks_attach {} {
  set block [ord::get_db_block]

  # the leaves: nets from a tree buffer to the clock pins of the level's own
  # flops, with no clock gate between them and the port
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set port [spare_ungated_port $net]
    if {$port ne ""} {
      lassign [[$driver getInst] getLocation] x y
      dict set leaves [$net getName] [list $net $port $x $y]
    }
  }

  set attached 0
  set farthest 0.0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name port} $::spare_clock_ports {
    set flop [$block findInst $name]
    lassign [$flop getLocation] fx fy
    set best ""
    set distance 0
    dict for {leaf item} $leaves {
      lassign $item net leaf_port x y
      if {$leaf_port ne $port} {
        continue
      }
      set d [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $d < $distance} {
        set best $net
        set distance $d
      }
    }
    if {$best eq ""} {
      error "spares: no ungated $port leaf for $name"
    }
    [$flop findITerm CLK] connect $best
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    incr attached
  }
  utl::info FLW 993 [format "spares: %d spare flops hung on the nearest ungated leaf, at most %.1f um from its buffer" $attached $farthest]
}
