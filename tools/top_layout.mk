# settings of the top's layout steps that only laypnr takes: the tree builder
# bounds all skew, macro insertion delays included, to 30 ps, since sign-off
# holds the port registers within 5% of the period of the mean
TOP_LAYOUT_FLOW_ARGS := CTS_ARGS='-max_skew 30'
