# The chip builds its clock to the stated latency (specification, section
# Clocking, Latency contract), which the block may miss by the contract's band
# either way, so the hold repairs time every input of both clocks the band
# earlier (design review, C4). The core_clk inputs are timed earlier still by
# a given shift, the routed repair's measure of flat timing's mean arrival.
proc port_band {} {
  set handle [open [file join [file dirname [info script]] .. .. constraints clock_latency.json]]
  set text [read $handle]
  close $handle
  if {![regexp {"band_ps"\s*:\s*([0-9.]+)} $text -> band]} {
    error "port band: the clock latency contract gives no band"
  }
  return $band
}
set ::port_band_ps [port_band]

proc apply_port_band {core_shift} {
  set core_outside [at_mean_arrival core_clk]
  set fab_outside [at_mean_arrival fab_clk]
  set core_inputs [get_ports {sao*_data* sao*_valid}]
  foreach port [get_ports {scan_in[*]}] {
    if {![string match {*\[25\]} [get_name $port]]} {
      lappend core_inputs $port
    }
  }
  set fab_inputs [get_ports {fs_ready scan_in[25]}]
  set_input_delay {*}$core_outside -min [expr {-($core_shift + $::port_band_ps)}] $core_inputs
  set_input_delay {*}$fab_outside -min [expr {-$::port_band_ps}] $fab_inputs
  list [llength $core_inputs] [llength $fab_inputs]
}
