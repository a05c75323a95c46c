# buffer sites at the memories' clock pins: row segments at the south end of
# each band channel, inside the rows' halo, so that a memory's end buffer can
# stand beside its clock pin rather than 86 to 112 um of wire away
source $::env(MEMORY_SITES_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tech_site [[lindex [$block getRows] 0] getSite]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width [$tech_site getWidth]
set row_height [$tech_site getHeight]
set core_y [[$block getCoreArea] yMin]

foreach site $memory_sites {
  lassign $site channel x y count rows
  set x [expr {round($x * $unit)}]
  set y [expr {round($y * $unit)}]
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]

    # row orientation alternates from the core's first row, which is R0
    set even [expr {(($row_y - $core_y) / $row_height) % 2 == 0}]
    set orient [expr {$even ? "R0" : "MX"}]
    odb::dbRow_create $block MEMORY_SITE_${channel}_$row $tech_site $x $row_y $orient HORIZONTAL $count $site_width

    # end caps as the tap stage places them
    set tap_width [$tap_master getWidth]
    set west [odb::dbInst_create $block $tap_master PHY_EDGE_MEMORY_SITE_${channel}_${row}_Left]
    $west setOrient $orient
    $west setLocation $x $row_y
    $west setPlacementStatus FIRM
    set east [odb::dbInst_create $block $tap_master PHY_EDGE_MEMORY_SITE_${channel}_${row}_Right]
    $east setOrient [expr {$even ? "MY" : "R180"}]
    $east setLocation [expr {$x + $count * $site_width - $tap_width}] $row_y
    $east setPlacementStatus FIRM
  }

  # kept free until the clock tree stage (cts_detach.tcl) so that placement
  # leaves the sites to the memories' clock branches; the end caps stay out
  # of the blockage, which the legalizer refuses to overlap a fixed cell
  odb::dbBlockage_create $block [expr {$x + $tap_width}] $y \
    [expr {$x + $count * $site_width - $tap_width}] [expr {$y + $rows * $row_height}]
}
utl::info FLW 909 "floorplan: buffer sites in [llength $memory_sites] memory channels"
