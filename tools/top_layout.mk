# settings of the top's layout steps that only laypnr takes: the tree builder
# bounds all skew, macro insertion delays included, to 30 ps, since sign-off
# holds the port registers within 5% of the period of the mean; the clock
# distribution holds its nets to layers through the net layer hook
TOP_LAYOUT_FLOW_ARGS := CTS_ARGS='-max_skew 30' NET_LAYERS_TCL=$(CURDIR)/tools/net_layers.tcl
