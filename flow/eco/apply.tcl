source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_released.odb 6_0_released.sdc
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# database names escape the brackets that the netlist writes plain
proc eco_find {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: the database has no [string tolower $kind] $name"
}

# the spares taken and their tie nets lose dont_touch for the edits
set held {}
foreach name $eco_spares {
  set inst [eco_find Inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
set touched {}
foreach name $eco_touched {
  if {$name in $eco_nets} {
    continue
  }
  set net [eco_find Net $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  lappend touched $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the edits: new nets, the replaced logic cut off at its loads, the spares joined
foreach name $eco_nets {
  lappend touched [odb::dbNet_create $block $name]
}
foreach item $eco_disconnect {
  lassign $item inst pin
  set iterm [[eco_find Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst has no pin $pin"
  }
  $iterm disconnect
}
foreach item $eco_connect {
  lassign $item inst pin net
  [[eco_find Inst $inst] findITerm $pin] connect [eco_find Net $net]
}
foreach item $eco_ports {
  lassign $item port net
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [eco_find Net $net]
  lappend touched $old
}

# every net whose pins changed is routed again
set wires 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 961 "eco: [llength $eco_spares] spares taken, [llength $eco_nets] nets created, [llength $touched] nets to route, $wires wires removed"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# an open at a crowded pin: the signal nets on the cells of the reported nets
# lose their wires and are routed again while the count falls; port and
# clock nets keep theirs
proc route_report {} {
  set handle [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set text [read $handle]
  close $handle
  return $text
}
set violations [llength [regexp -all -inline {violation type} [route_report]]]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  set ripped [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} [route_report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set neighbour [$other getNet]
        if {$neighbour ne "NULL" && [$neighbour getSigType] eq "SIGNAL" && ![llength [$neighbour getBTerms]]
            && [$neighbour getWire] ne "NULL"} {
          dict set ripped [$neighbour getName] $neighbour
        }
      }
    }
  }
  utl::info FLW 962 "eco: [dict size $ripped] nets around $violations router violations routed again"
  dict for {name net} $ripped {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}$route_args
  set left [llength [regexp -all -inline {violation type} [route_report]]]
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# no diode may be added, so antennas are only counted
set antennas [check_antennas]

foreach object $held {
  $object setDoNotTouch 1
}
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 963 "eco: saved 6_1_fill.odb with $violations router violations and $antennas antenna violations"
