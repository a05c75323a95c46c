# timing view of the routed partition at one corner, and on request its
# abstract; one session a corner, since with several corners loaded every
# view takes the slow corner's clock-to-output
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {RVT LVT} {
  foreach group {SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz
                 OA_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                 SEQ_${vt}_${process}_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$memory.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name alf_stripe_$::env(CORNER) -cell_name alf_stripe $::env(LIB_OUT)

# the grid makes supply pins only where the M6 straps meet the outline; the
# top joins the straps from M7 all along, so every M6 strap becomes pin, and
# the layers in use are blocked whole, since no top signal crosses a partition
if {[info exists ::env(LEF_OUT)]} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach name {VDD VSS} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          odb::dbBox_create $pin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {$straps < 10} {
      error "views: $name has $straps M6 straps"
    }
    utl::info FLW 930 "views: $straps M6 straps of $name made pins"
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
