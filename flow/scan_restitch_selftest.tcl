# the re-stitch's chain checks on bad inputs: an open SI, then an SI moved
# onto the net of another flop's SI, must each stop it before it rewires
read_db $::env(DB)
set block [ord::get_db_block]
set script [file join [file dirname [info script]] scan_restitch.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set first [lindex $flops 100]
set second [lindex $flops 3000]

# open SI
set net [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
if {![catch {source $script} message]} {
  error "scan restitch selftest: the re-stitch passed an open SI"
}
if {![string match "*has an open SI*" $message]} {
  error "scan restitch selftest: an open SI stopped the re-stitch for another reason: $message"
}
[$first findITerm SI] connect $net

# two SI pins on one scan output
[$second findITerm SI] disconnect
[$second findITerm SI] connect $net
if {![catch {source $script} message]} {
  error "scan restitch selftest: the re-stitch passed a flop that feeds two SI pins"
}
if {![string match "*feeds two SI pins*" $message]} {
  error "scan restitch selftest: two SI pins on one net stopped the re-stitch for another reason: $message"
}
puts "scan restitch selftest: the check failed as it should on both faults"
