source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)
source $::env(TOP_PLAN)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(TOP_REPORTS)
set stage $::env(STAGE)

proc um2 {box} {
  expr {[$box dx] * [$box dy] / $::dbu / $::dbu}
}

# the top's own cells, apart from the partitions, taps and end caps
set cells 0
set registers 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "alf_stripe"} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr registers
    }
  }
}

# spine: its area, and the free rows' area for the placement density
set spine [expr {([lindex $::top_spine 2] - [lindex $::top_spine 0]) * ([lindex $::top_spine 3] - [lindex $::top_spine 1])}]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [um2 [$row getBBox]]}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / $spine}]
set density [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
puts [format "top: %s cells %d (registers %d), cell area %.0f um2, taps %.0f um2" \
  $stage $cells $registers $cell_area $tap_area]
puts [format "top: %s spine utilization %.1f%% of %.0f um2, rows filled %.1f%% of %.0f um2" \
  $stage $utilization $spine $density $row_area]

# slow-corner setup by the kind of path: inside the top, to and from the
# partitions' pins, and from and to the top's ports
set stripe_pins [get_pins -of_objects [get_cells -filter "ref_name == alf_stripe" *]]
group_path -name stripe_inputs -to $stripe_pins
group_path -name stripe_outputs -from $stripe_pins
group_path -name top_inputs -from [all_inputs]
group_path -name top_outputs -to [all_outputs]
report_checks -path_delay max -corner slow -group_path_count 1 -format slack_only > $reports/$stage.slack.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.rpt
report_tns -max > $reports/$stage.tns.rpt
set handle [open $reports/$stage.slack.rpt]
set text [read $handle]
close $handle
set groups 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s*$} $line -> group slack]} {
    puts [format "top: %s setup slack at slow, %-16s %8.1f ps" $stage $group $slack]
    incr groups
  }
}
if {$groups < 4} {
  error "report: only $groups path groups in $reports/$stage.slack.rpt"
}
puts "top: $stage [string trim [sta::format_time [sta::worst_slack_cmd max] 1]] ps worst setup slack of all paths"
puts "top: $stage [string trim [sta::format_time [sta::worst_slack_cmd min] 1]] ps worst hold slack of all paths, both corners, ideal clocks"

# busiest cross-section of the spine: nets whose pins span each vertical cut,
# against the horizontal tracks of M2, M4 and M6 across the spine
set bins [expr {int(ceil([lindex $::top_spine 2]))}]
set crossing [lrepeat [expr {$bins + 1}] 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    } else {
      lappend xs [[[$iterm getInst] getBBox] xCenter]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr {int(ceil([tcl::mathfunc::min {*}$xs] / $dbu))}]
  set high [expr {int(floor([tcl::mathfunc::max {*}$xs] / $dbu))}]
  for {set x $low} {$x <= $high} {incr x} {
    lset crossing $x [expr {[lindex $crossing $x] + 1}]
  }
}
set busiest 0
set where 0
for {set x 0} {$x <= $bins} {incr x} {
  if {[lindex $crossing $x] > $busiest} {
    set busiest [lindex $crossing $x]
    set where $x
  }
}
set tracks 0
set height [expr {[lindex $::top_spine 3] - [lindex $::top_spine 1]}]
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count [llength [$grid getGridY]]
  set die_height [expr {[[$block getDieArea] dy] / $dbu}]
  set tracks [expr {$tracks + round($count * $height / $die_height)}]
}
puts "top: $stage busiest spine cross-section: $busiest nets at x = $where um, against $tracks tracks of M2, M4 and M6"

# global route of the signals: overflow and use of each layer
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt -verbose
puts "top: $stage global route done"
