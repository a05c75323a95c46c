# placed timing: slow corner for setup, fast for hold, with the committed
# constraints (scan flops, clock gates, derates and uncertainty all in)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports $::env(REPORTS)
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# paths
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner slow -path_delay max -format end -group_path_count 200 > $reports/place_setup_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# every supply shape joined to its net
check_power_grid -net VDD
check_power_grid -net VSS

# areas: utilization over the core, and of the rows left to the cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] / $unit * [$box dy] / $unit}]
}

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -corner slow -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -corner slow -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -corner fast -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts $summary "row_utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $row_area}]]"
close $summary
puts [exec cat $reports/place_summary.txt]
