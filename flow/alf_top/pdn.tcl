source $::env(TOP_PLAN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the straps of M7, M8 and M9 keep one VSS/VDD pattern over the whole die,
# whichever grid draws them: from a grid's origin, the offset of the first
# strap's centre line and its net
proc pattern_start {origin first_ground pitch} {
  set half [expr {$pitch / 2.0}]
  set index [expr {int(ceil(($origin - $first_ground) / $half - 1e-6))}]
  set offset [expr {$first_ground + $index * $half - $origin}]
  return [list [format %.4f $offset] [expr {$index % 2 ? "POWER" : "GROUND"}]]
}

proc add_pattern_straps {grid layer width pitch origin first_ground args} {
  lassign [pattern_start $origin $first_ground $pitch] offset first
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $offset -starts_with $first {*}$args
}

# M7 straps are one track wide on kept tracks, VDD and VSS five reserved-track
# periods apart, so no strap or via touches a reserved track
proc add_m7_straps {grid origin} {
  add_pattern_straps $grid M7 $::top_m7_strap_width $::top_m7_strap_pitch $origin $::top_m7_first_ground
}

proc add_upper_straps {grid layer origin first_ground args} {
  add_pattern_straps $grid $layer $::top_upper_width $::top_upper_pitch $origin $first_ground {*}$args
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# spine: rails and M5/M6 straps as in the partition, then M7 to M9; the M9 straps
# run over the whole die and are the top's supply pins
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::top_spine_m5 width spacing pitch offset
add_pdn_stripe -grid spine -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::top_spine_m6 width spacing pitch offset
add_pdn_stripe -grid spine -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_m7_straps spine $core_x
add_upper_straps spine M8 $core_y $::top_m8_first_ground
add_upper_straps spine M9 $core_x $::top_m9_first_ground -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# V6 cuts 80 nm apart along the strap, since the deck wants 45 nm between cuts
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid spine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join M8 through single-track M7 straps; one
# grid for each, since the kept tracks and the M8 pattern fall differently on each
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "alf_stripe"} {
    continue
  }
  set box [$inst getBBox]
  set grid "stripe_[$inst getName]"
  define_pdn_grid -name $grid -macro -instances [list "^[$inst getName]\$"] -voltage_domains CORE -grid_over_boundary
  add_m7_straps $grid [expr {[$box xMin] / double($dbu)}]
  add_upper_straps $grid M8 [expr {[$box yMin] / double($dbu)}] $::top_m8_first_ground
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}
