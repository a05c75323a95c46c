# the tree is built for the registers alone: the memories' clock pins come off
# core_clk here and are hung back on the tree by cts_macro_branch.tcl, each
# on a buffered branch aimed by its 50 ps input hold at FF
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm clk]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "cts: memory [$inst getName] has no clocked clk pin"
  }
  lappend ::macro_clock_pins [$inst getName]
  $term disconnect
}
utl::info FLW 910 "cts: [llength $::macro_clock_pins] memory clock pins taken off the clock net"

# open the buffer sites at the band's clock pins for the branches' end buffers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# clock wires run on M5 and above; the platform's estimate is for M1-M2 wires
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_detach

source [file join [file dirname [info script]] clock_distribution.tcl]
