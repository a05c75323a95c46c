# full scan: every DFFHQN becomes the SDFH of the same drive and flavour;
# SDFH has only QN and stores the complement of D as DFFHQN does, so D and QN
# keep their nets; the SI pins stay open until the chains are stitched by location
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}

# the partition is full scan: a flop without a scan twin is an error
if {[llength $unscanned]} {
  error "scan: [llength $unscanned] flops have no scan twin: [lrange $unscanned 0 9]"
}
utl::info FLW 901 "scan: $swapped flops swapped for SDFH"
