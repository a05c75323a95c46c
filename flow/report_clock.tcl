# clock arrival at every register and memory clock pin, slow and fast corner,
# midway between early and late as sign-off takes it; the summary gives
# insertion delay and skew of the registers and the memories' lead on them
source [file join [file dirname [info script]] timing_session.tcl]
set reports $::env(REPORTS)
set stage $::env(STAGE)

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

set registers {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    lappend memories [get_full_name $pin]
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers [get_full_name $pin]
  }
}
if {[llength $registers] < 1000 || [llength $memories] != 18} {
  error "clock report: [llength $registers] registers and [llength $memories] memories found"
}

set table [open $reports/${stage}_clock_arrivals.tsv w]
puts $table "corner\tpin\tkind\tarrival_ps"
set summary [open $reports/${stage}_clock_summary.txt w]
foreach corner {slow fast} {
  set times {}
  foreach pin $registers {
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      error "clock report: no rising core_clk at $pin ($corner)"
    }
    lappend times $arrival
    puts $table "$corner\t$pin\tregister\t[format %.2f $arrival]"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $summary "${corner}_register_latency_mean_ps [format %.1f $mean]"
  puts $summary "${corner}_register_latency_min_ps [format %.1f $low]"
  puts $summary "${corner}_register_latency_max_ps [format %.1f $high]"
  puts $summary "${corner}_register_skew_ps [format %.1f [expr {$high - $low}]]"
  set leads {}
  foreach pin $memories {
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      error "clock report: no rising core_clk at $pin ($corner)"
    }
    lappend leads [expr {$mean - $arrival}]
    puts $table "$corner\t$pin\tmemory\t[format %.2f $arrival]"
  }
  puts $summary "${corner}_memory_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]"
  puts $summary "${corner}_memory_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]"
}
close $table

set slews {}
foreach pin $memories {
  lappend slews [get_property [get_pins $pin] slew_max_rise]
}
puts $summary "memory_clock_slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]]"
close $summary
puts [exec cat $reports/${stage}_clock_summary.txt]
