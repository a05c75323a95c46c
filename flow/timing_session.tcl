# a timing session of a saved stage: both corners, the committed constraints
# against the built tree, and parasitics from the placement, the global
# routes or SPEF
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
  default {
    error "report: PARASITICS must be placement, global_routing or spef"
  }
}
