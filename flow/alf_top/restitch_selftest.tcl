# the re-stitch must stop on a chain that does not start at its scan_in pin
# or scan_out_q register: one SI in the middle of chain 24 is tied to scan_en
read_db $::env(TOP_DB)
set restitch [file join [file dirname [info script]] scan_restitch.tcl]
set block [ord::get_db_block]

set inst [[[[$block findBTerm "scan_out\[24\]"] getNet] getFirstOutput] getInst]
set stages 0
while {$stages < 1000} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr stages
    set flop $inst
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
  set inst [[$net getFirstOutput] getInst]
}

set input [$flop findITerm SI]
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]

if {![catch {source $restitch} message]} {
  error "selftest: the re-stitch took chain 24 cut at [$flop getName]"
}
utl::info FLW 907 "selftest: the re-stitch stopped on chain 24 cut at [$flop getName]: $message"
