# the placed netlist, without the tap cells, for the equivalence proof
read_db $::env(RESULTS)/3_place.odb
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
