# full scan of the top's own flops: every DFFHQN becomes the SDFH of the same
# drive and flavour, keeping D, CLK and QN, with SI open until the stitch
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan: the design has no connected scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# the registers at the partition chains' ends are stages of those chains, and
# the reset synchronizers clear asynchronously, which no scan flop can
set kept_patterns {scan_in_q* scan_out_q*}
set reset_patterns {u_core_reset_sync.* u_fab_reset_sync.* u_merge.u_fifo.u_write_cross.* \
  u_merge.u_fifo.u_read_cross.* u_merge.u_fifo.u_write_live.*}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
set resets 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive flavour]} {
    if {[matches_any $plain $kept_patterns]} {
      incr kept
      continue
    }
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
    if {[string match DFFASRHQN* $master] && [matches_any $plain $reset_patterns]} {
      incr resets
    } else {
      lappend unscanned "$plain ($master)"
    }
  }
}

if {[llength $unscanned]} {
  error "scan: [llength $unscanned] flops are neither scanned nor reset synchronizers: [lrange $unscanned 0 9]"
}
if {$kept != 48} {
  error "scan: $kept partition chain port registers found, not 48"
}
utl::info FLW 901 "scan: $swapped flops swapped for SDFH, $kept chain port registers and $resets reset synchronizer flops kept"
