# gatesyn script of the ECO stage: the changed logic, mapped onto the masters
# of the free spares within reach and on nothing else
set out $::env(ECO_MAP_OUT)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(ECO_MAP_MASTERS)
set_port_buffer -none
set_thread_count $::env(SYNTH_THREADS)

# few gates count, not speed: the cone has no clock
read_rtl -top eco_cone $::env(ECO_MAP_CONE)
synthesize -effort high -goal area
report_cell_usage -flat > $out/mapped_cells.rpt
write_netlist -flat -noattr $out/mapped.v
