# the flow reads this file as it stands, with scan_en and test_mode free so
# that shift paths are timed and repaired at the functional period too;
# alf_stripe_func.sdc and alf_stripe_shift.sdc set alf_mode and source it
if {![info exists alf_mode]} {
  set alf_mode flow
}

# core_clk
set core_period [expr {$alf_mode eq "shift" ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan controls
if {$alf_mode eq "func"} {
  # func: scan shift is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # func: test_mode is low in mission mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$alf_mode eq "shift"} {
  # shift: every scan flop takes its scan input and the clock gates are open
  set_case_analysis 1 [get_ports scan_en]
  # shift: test_mode is high throughout a test
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n stripe_id* pix_data* pix_valid cfg_addr* cfg_data* cfg_valid
                       halo_w_data* halo_w_valid halo_e_data* halo_e_valid out_hold scan_in*}]
set outputs [get_ports {pix_ready cfg_ready halo_w_ready halo_e_ready out_luma_* out_chroma_* scan_out*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs

# minimum input delays that the top guarantees, by interface (ps); each is the
# least flat hold relation at the interface's pins over the six partitions,
# both modes and both corners, less a guard of 15 ps (make top-budgets checks
# them against the built top); scan_in and stripe_id keep 0
set hold_budget {pix 27 cfg 17 halo_w 56 halo_e 48 out_hold 27 rst_n 23}
set budget_ports {
  pix {pix_data* pix_valid}
  cfg {cfg_addr* cfg_data* cfg_valid}
  halo_w {halo_w_data* halo_w_valid}
  halo_e {halo_e_data* halo_e_valid}
  out_hold {out_hold}
  rst_n {rst_n}
}
foreach {interface delay} $hold_budget {
  set_input_delay {*}$outside -min $delay [get_ports [dict get $budget_ports $interface]]
}
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan_en and test_mode settle over several slow cycles before a capture and
# have no functional budget; they count from the clock edge so that the flow
# builds and repairs their trees at the functional period
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $controls
set_input_delay {*}$outside -min 0 $controls

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
