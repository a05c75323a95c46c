# the memories' clock lead on the registers, one corner a session
set corner $::env(CORNER)
set reports $::env(REPORTS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries of the corner, the groups and dates that the flow reads; the kit
# also holds a later SIMPLE RVT FF view, which would override their delays
foreach vt {RVT LVT} {
  foreach group {SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz
                 OA_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                 SEQ_${vt}_${corner}_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$memory.lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
report_parasitic_annotation

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
set alf_mode func
source $::env(SDC)
set_propagated_clock [all_clocks]

# midway between early and late arrival of the rising edge
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "memory clock: no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set registers {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match fakeram* $master]} {
    lappend memories [get_full_name $pin]
  } elseif {![string match ICG* $master]} {
    lappend registers [get_full_name $pin]
  }
}
if {[llength $registers] < 1000 || [llength $memories] != 18} {
  error "memory clock: [llength $registers] registers and [llength $memories] memories found"
}

set times [lmap pin $registers { rise_arrival $pin }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set table [open $reports/memory_clock_$corner.tsv w]
puts $table "corner\tmemory\tarrival_ps\tlead_ps\tslew_ps"
set leads {}
foreach pin $memories {
  set arrival [rise_arrival $pin]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set lead [expr {$mean - $arrival}]
  lappend leads [list $lead $pin $slew]
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f" $corner [regsub {/clk$} $pin {}] $arrival $lead $slew]
}
close $table

set summary [open $reports/memory_clock_$corner.txt w]
set lead_values [lmap item $leads { lindex $item 0 }]
set slews [lmap item $leads { lindex $item 2 }]
puts $summary "${corner}_register_arrival_mean_ps [format %.1f $mean]"
puts $summary "${corner}_register_arrival_min_ps [format %.1f [tcl::mathfunc::min {*}$times]]"
puts $summary "${corner}_register_arrival_max_ps [format %.1f [tcl::mathfunc::max {*}$times]]"
puts $summary "${corner}_memory_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$lead_values]]"
puts $summary "${corner}_memory_lead_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$lead_values] / [llength $lead_values]}]]"
puts $summary "${corner}_memory_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$lead_values]]"
puts $summary "${corner}_memory_clock_slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]]"
foreach item [lrange [lsort -real -index 0 $leads] 0 2] {
  puts $summary "${corner}_least_lead [lindex $item 1] [format %.1f [lindex $item 0]]"
}
close $summary
puts [exec cat $reports/memory_clock_$corner.txt]
