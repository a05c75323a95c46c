# gatesyn script; the make include passes its inputs as environment variables
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, the macros' views last since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# design rules: registers stay as the RTL names them and hold the RTL's polarity
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $::env(SYNTH_TOP) -include rtl {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -fields {fanout cap slew} > $out/checks.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/netlist.v
