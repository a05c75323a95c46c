# what the ECO needs of the released database: the netlist, every cell's
# place, the ports, the spares with their state and the clusters' tie nets
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(ECO_INVENTORY)
file mkdir $out

proc centre {box} {
  global dbu
  format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# physical cells have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout.v

set handle [open $out/instances.tsv w]
foreach inst [$block getInsts] {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[centre [$inst getBBox]]"
}
close $handle

set handle [open $out/ports.tsv w]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins]} {
    puts $handle "[$bterm getName]\t[centre [lindex [[lindex $pins 0] getBoxes] 0]]"
  }
}
close $handle

# the clock port that a flop's clock pin reaches through the tree
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "-"
    }
  }
  return "-"
}

# a net is a cluster's tie net when a spare tie cell of that cluster drives it
proc tie_cluster {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^spare_([^_]+)_tie_\d+$} [[$driver getInst] getName] -> cluster]} {
    return $cluster
  }
  return ""
}

# a spare is free while its inputs (a flop's D) sit on its cluster's tie nets
# and nothing reads its output
set spares [open $out/spares.tsv w]
set ties [open $out/ties.tsv w]
set flop_outputs [open $out/flop_outputs.tsv w]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([^_]+)_tie_\d+$} $name -> cluster]} {
    puts $ties "[[[$inst findITerm L] getNet] getName]\t$cluster\t[centre [$inst getBBox]]"
    continue
  }
  if {![regexp {^spare_([^_]+)_\d+$} $name -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set flop [string match SDFH* $master]
  set free 1
  set used {}
  set clock "-"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$flop} {
      if {$pin eq "D"} {
        if {[tie_cluster $net] ne $cluster} {
          set free 0
        } else {
          lappend used [$net getName]
        }
      } elseif {$pin eq "CLK"} {
        set clock [clock_port $net]
      } elseif {$pin eq "QN" && $net ne "NULL"} {
        puts $flop_outputs "$name\t[$net getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {[tie_cluster $net] ne $cluster} {
        set free 0
      } elseif {[lsearch -exact $used [$net getName]] < 0} {
        lappend used [$net getName]
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set free 0
      }
    }
  }
  puts $spares "$name\t$master\t$cluster\t[centre [$inst getBBox]]\t$free\t$clock\t[expr {[llength $used] ? [join $used ,] : "-"}]"
  dict incr counts [expr {$free ? "free" : "taken"}]
}
close $spares
close $ties
close $flop_outputs
utl::info FLW 960 "eco: inventory of [llength [$block getInsts]] cells, spares [expr {[dict exists $counts free] ? [dict get $counts free] : 0}] free and [expr {[dict exists $counts taken] ? [dict get $counts taken] : 0}] taken"
