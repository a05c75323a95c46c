# the flow reads this file as it stands, with scan_en free;
# alf_top_func.sdc, alf_top_shift.sdc and alf_top_scan_change.sdc set
# alf_mode and source it
if {![info exists alf_mode]} {
  set alf_mode flow
}
set slow_clocks [expr {$alf_mode in {shift scan_change}}]

# core_clk and fab_clk; they are asynchronous, and every path between them is
# bounded below by a maximum delay on the crossing itself
set core_period [expr {$slow_clocks ? 10000 : 1111}]
set fab_period [expr {$slow_clocks ? 10000 : 1250}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# scan controls
if {$alf_mode eq "func"} {
  # func: scan shift is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$alf_mode eq "shift"} {
  # shift: every scan flop takes its scan input and the clock gates are open
  set_case_analysis 1 [get_ports scan_en]
}
if {$slow_clocks} {
  # shift and scan_change: the reset synchronizers are bypassed, so the east
  # reset pipeline's last stage and the FIFO's write live flag, both core_clk
  # scan flops, reach fab_clk registers; a capture pulses one clock at a time,
  # so these paths are timed only here, with both clocks at 10 ns
  set_case_analysis 1 [get_ports test_mode]
} else {
  # func and the flow: the reset synchronizers are in use; the test-mode
  # bypass would join the clocks through the FIFO's reset crossings
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sao*_ready scan_out*}]
set_load 10 [get_ports {fs_data* fs_tag* fs_valid}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# sao streams, core_clk
set sao_inputs [get_ports {sao*_data* sao*_valid}]
set_input_delay {*}$core_outside -max 445 $sao_inputs
set_input_delay {*}$core_outside -min 0 $sao_inputs
set_output_delay {*}$core_outside -max 445 [get_ports sao*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sao*_ready]

# fs stream, fab_clk
set fs_outputs [get_ports {fs_data* fs_tag* fs_valid}]
set_output_delay {*}$fab_outside -max 625 $fs_outputs
set_output_delay {*}$fab_outside -min 0 $fs_outputs
set_input_delay {*}$fab_outside -max 625 [get_ports fs_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports fs_ready]

# scan chains: 0 to 24 on core_clk, 25 on fab_clk
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [expr {[string match {*\[25\]} [get_name $port]] ? "fab" : "core"}]
  set outside [set ${clock}_outside]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 500 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 500 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# scan_en and test_mode settle over several slow cycles before a capture and
# have no functional budget; they count from the core_clk edge
if {$alf_mode eq "scan_change"} {
  # scan_change: scan_en is free and changes 0.5 to 5 ns after the mean
  # register arrival of each clock, both at 10 ns; the two clocks are timed
  # with their edges aligned at the pins, so the 0.5 ns also covers the later
  # core_clk arrival when the change is counted from fab_clk
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$core_outside -max 5000 $scan_enable
  set_input_delay {*}$core_outside -min 500 $scan_enable
  set_input_delay {*}$fab_outside -max 5000 -add_delay $scan_enable
  set_input_delay {*}$fab_outside -min 500 -add_delay $scan_enable
  set controls [get_ports test_mode]
} else {
  set controls [get_ports {scan_en test_mode}]
}
set_input_delay {*}$core_outside -max 0 $controls
set_input_delay {*}$core_outside -min 0 $controls
if {$alf_mode eq "flow"} {
  # the flow leaves scan_en free so that shift paths get hold repair; it is
  # timed from core_clk, and its paths into the fab_clk flops are asynchronous
  # and settle before a shift at 10 ns, which sign-off's modes hold by case analysis
  set_false_path -from [get_ports scan_en] -to [get_clocks fab_clk]
}

# resets: core_rst_n and fab_rst_n are asynchronous inputs; each must reach its
# synchronizer (and, in test mode, the logic behind it) within one core_clk
# period, and has no hold relation to either clock
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# output FIFO: the Gray pointers and the live flag cross through two-flop
# synchronizers, so each is bounded to one core_clk period to keep the bits of
# a pointer within one capture edge, and has no hold relation
set fifo u_merge?u_fifo
set write_pointer [get_cells $fifo?write_gray_q*]
set read_pointer [get_cells [list $fifo?read_gray_q* $fifo?read_live_q*]]
set_max_delay 1111 -ignore_clock_latency -from $write_pointer -to [get_cells $fifo?u_write_pointer?first*]
set_false_path -hold -from $write_pointer -to [get_cells $fifo?u_write_pointer?first*]
set_max_delay 1111 -ignore_clock_latency -from $read_pointer -to [get_cells [list $fifo?u_read_pointer?first* $fifo?u_read_live?first*]]
set_false_path -hold -from $read_pointer -to [get_cells [list $fifo?u_read_pointer?first* $fifo?u_read_live?first*]]

# output FIFO: the fs_ registers load an entry only once the write pointer that
# covers it has crossed, at least two fab_clk edges after the write, and never
# in the read half's reset, so the entry's path to them is bounded to one
# core_clk period and has no hold relation
set entries [get_cells $fifo?g_entry*stored*]
set_max_delay 1111 -ignore_clock_latency -from $entries -to [get_cells $fifo?rd_data*]
set_false_path -hold -from $entries -to [get_cells $fifo?rd_data*]

# output FIFO: each half is also reset by the other domain's reset, and the read
# half waits for the write half's live flag, each through a reset synchronizer;
# the asynchronous clear of their flops comes from the other clock, so it is
# bounded like the reset ports and has no removal relation
set cross_clears [get_pins [list $fifo?u_write_cross?chain*/RESET* $fifo?u_read_cross?chain*/RESET* \
  $fifo?u_write_live?chain*/RESET*]]
set_max_delay 1111 -ignore_clock_latency -to $cross_clears
set_false_path -hold -to $cross_clears

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the top holds no memory; the partitions' memories are derated in the
# partition's own constraints, from which its timing views are written
