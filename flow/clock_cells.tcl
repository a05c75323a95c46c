# Cells of a designed clock distribution: the centre of a pin, its name, and
# a buffer inserted ahead of a set of loads at a given place. Every buffer
# inserted joins ::distribution.
global unit
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc point_of {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc add_buffer {master name loads x y} {
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] -buffer_name $name -net_name $name
  set first [lindex $loads 0]
  set slash [string last / $first]
  set term [[[ord::get_db_block] findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    error "clock: no buffer $name was inserted"
  }
  set inst [$driver getInst]
  lappend ::distribution $inst
  return $inst
}
