# after the tree: the spare flops on their leaves, the memories' branch, the
# scan chains re-stitched by leaf, then the port budgets against the built
# tree, and setup and hold repair with propagated clocks
source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_attach
source [file join [file dirname [info script]] clock_tap_balance.tcl]
source [file join [file dirname [info script]] cts_macro_branch.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# the repairs may change the tree where a path misses by a little, which
# would move the registers' insertion delay against the memories' branches;
# the tree's buffers, gates and nets are kept as built
set clock_cells {}
set clock_nets 0
set frontier [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  $net setDoNotTouch 1
  incr clock_nets
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL" && [lsearch -exact $clock_cells $inst] < 0} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
        lappend frontier [$output getNet]
      }
    }
  }
}
utl::info FLW 914 "cts: [llength $clock_cells] clock cells and $clock_nets clock nets kept as built"

set ::clock_tree_built 1
read_sdc $::env(STRIPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] memory_hold_margin.tcl]
memory_hold_margin 1
repair_timing_helper
memory_hold_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
