# options of the routed hold repair that only laypnr takes: only the ends
# under the margin are padded, since by default it also pads ends that meet
# it, and no placed cell or clock buffer moves, so that the change stays small
TOP_ECO_REPAIR_ARGS := -hold_missed_only -skip_cell_moves -skip_placing_again
