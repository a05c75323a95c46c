set_thread_count 4
set corner $::env(FLAT_CORNER)
set stripes {u_stripe_0 u_stripe_1 u_stripe_2 u_stripe_3 u_stripe_4 u_stripe_5}

# both levels flat, each copy of the partition with its own parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STRIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design alf_top
read_spef $::env(FLAT_TOP_SPEF)
foreach stripe $stripes {
  if {[get_cells -quiet $stripe] eq ""} {
    error "scan_en: no instance $stripe"
  }
  read_spef -path $stripe $::env(FLAT_STRIPE_SPEF)
}

set ::clock_tree_built 1
set alf_mode scan_change
source $::env(FLAT_SDC)
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  source $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# memories: typical view only, twice the derate
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories] != 108} {
  error "scan_en: [llength $memories] memories found, not 108"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan_en into the top's and the partitions' flops of each clock
set scan_enable [get_ports scan_en]
set stripe_pins [get_pins [lmap stripe $stripes {string cat $stripe/scan_en}]]
if {[llength $stripe_pins] != 6} {
  error "scan_en: [llength $stripe_pins] partition scan_en pins found, not 6"
}
set groups [list \
  core_clk [list -to [get_clocks core_clk]] \
  core_clk_partitions [list -through $stripe_pins -to [get_clocks core_clk]] \
  fab_clk [list -to [get_clocks fab_clk]]]

set missed 0
foreach {group selection} $groups {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $scan_enable {*}$selection -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      error "scan_en: no $check path to $group"
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    utl::info FLW 977 [format "scan_en: %s %s %s slack %.1f ps at %s" $corner $group $check $slack $endpoint]
    if {$slack < 0} {
      incr missed
    }
    report_checks -from $scan_enable {*}$selection -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}

if {$missed > 0} {
  utl::warn FLW 979 "scan_en: $missed of 6 worst paths missed at $corner"
} else {
  utl::info FLW 978 "scan_en: all worst paths met at $corner"
}
