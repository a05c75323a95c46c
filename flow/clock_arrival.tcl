# the mean clock arrival of each clock at one corner, on a routed database
# and an extraction of it, as the specification's latency contract counts it:
# the sign-off constraints' own mean_clock_arrival, which the SDC's port
# budgets use, in func mode with propagated clocks; one corner a session
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
set alf_mode func
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
foreach clock $::env(ARRIVAL_CLOCKS) {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    error "clock arrival: no mean arrival of $clock"
  }
  utl::info FLW 937 [format "clock arrival: %s %s %.1f ps" $clock $::env(ARRIVAL_CORNER) $mean]
}
