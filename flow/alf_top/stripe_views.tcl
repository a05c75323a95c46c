# timing view of a placed partition at one corner, and its abstract; one
# session a corner, since with several corners loaded every view takes the
# slow corner's clock-to-output
foreach lib $::env(STRIPE_LIBS) {
  read_liberty $lib
}
read_db $::env(STRIPE_DB)
read_sdc $::env(STRIPE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name alf_stripe_$::env(CORNER) -cell_name alf_stripe $::env(STRIPE_LIB_OUT)
# the grid makes supply pins only where the M6 straps meet the outline; the
# top joins the straps from M7 all along, so every M6 strap becomes pin. The
# layers in use are blocked whole, since no top signal may cross a partition.
if {[info exists ::env(STRIPE_LEF_OUT)]} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    utl::info FLW 930 "$name: $straps M6 straps made pins"
  }
  write_abstract_lef -bloat_occupied_layers $::env(STRIPE_LEF_OUT)
}
