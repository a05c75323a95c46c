FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPO := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(REPO)/build/flow/alf_stripe

# design and kit
export DESIGN_NAME = alf_stripe
export DESIGN_NICKNAME = alf_stripe
export PLATFORM = asap7
export PLATFORM_DIR = $(REPO)/build/platform/asap7
export ASAP7_USE_VT = RVT LVT
export SDC_FILE = $(REPO)/constraints/alf_stripe.sdc
export STRIPE_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/netlist.v

MEMORIES = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# corners: setup at SS 0.63 V 100 C, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# hold inside the partition reads a few ps worse in the top's flat timing,
# so the repairs after the clock tree keep 10 ps (library units) in hand
export HOLD_SLACK_MARGIN = 10

# floorplan: the outline gives 54% utilization at placement (Partition
# implementation, section Outline and core), and the core keeps a 1.08 um
# margin so that flipped macros flush with it land their pins on M4 tracks
export DIE_AREA = 0 0 248 221.4
export CORE_AREA = 1.08 1.08 246.888 220.32
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(BUILD_DIR)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2.16
export POST_TAPCELL_TCL = $(FLOW_DIR)/memory_sites.tcl
export MEMORY_SITES_TCL = $(BUILD_DIR)/floorplan/sites.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# routing layers: M1 carries the cells' pins and rails, nothing goes above M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# slew is repaired with 20% in hand, since the estimates before detailed
# routing read lower than the routed extraction: a net across the memory band
# repaired to the limit read 374 ps against 320 at sign-off
export SLEW_MARGIN = 20

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# spare cells (specification, section Spare cells): 1.5% of the synthesized
# cell area in clusters that leave no point of the logic rows more than 25 um
# from one, the functions that carry 75% of the combinational area at their
# most used drive, and 6 flops for each of the four chains, in the clusters
# within 10 um of the partition's own flops
export SPARE_PLAN = $(BUILD_DIR)/floorplan/spares.tcl
export SPARE_BUDGET_PCT = 1.5
export SPARE_REACH = 25
export SPARE_COVER_PCT = 75
export SPARE_FLOPS = 24
export SPARE_FLOP_REACH = 10
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_INVERTERS = 2
export SPARE_BUFFERS = 1
export SPARE_TIE_LOADS = 16

# clock tree: the registers alone, the memories on buffered branches of
# their own (design review R9), then ports, setup and hold repaired against
# the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl

# clock distribution (specification, section Clocking): an H-tree of 16
# taps over the registers, buffered at the centre, the quarters and the
# taps, the clock gates and the memory groups' early nodes fed from the
# root by buffers of their own, and the leaf level below the taps and gates built by the tree
# builder with one master and fanout
export CLOCK_TAP_LEVELS = 4
export CLOCK_WIRE_LEVELS = 1 3
export CLOCK_ROOT_MASTER = BUFx24_ASAP7_75t_L
export CLOCK_NODE_MASTERS = 0 BUFx24_ASAP7_75t_L 2 BUFx16f_ASAP7_75t_L
export CLOCK_TAP_MASTER = BUFx12f_ASAP7_75t_L
export CLOCK_MEMORY_MASTER = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
export CLOCK_LEAF_MASTER = BUFx8_ASAP7_75t_R
export CLOCK_LEAF_FANOUT = 24
export CLOCK_TREE_MASTERS = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 5
export CLOCK_BALANCE_LAYERS = M2-M6
export CLOCK_DELAY_STEP = 24
export CLOCK_DELAY_MASTER = BUFx4_ASAP7_75t_R
export CLOCK_NODE_STEP = 110
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# memory branches: a first build at MACRO_CLOCK_LEAD, then each memory aimed
# at MEMORY_HOLD_AIM ps of hold at FF on its worst input, within
# MEMORY_SETUP_RESERVE ps of setup into and out of it at SS. Repeaters 40 um
# apart left the far memories 37 to 60 ps behind their aim, so they stand
# up to 55 um apart.
export MACRO_CLOCK_LEAD = 60
export MEMORY_BRANCH_STEP = 90
export MEMORY_HOLD_AIM = 50
export MEMORY_SETUP_RESERVE = 20

# the extra hold margin at the memories' inputs covers branch wires that
# extract slower than global routing prices them. The repeaters stand in the
# logic rows, so each branch ends in a wire of about 85 um over its memory,
# and one memory input that the flow had met read -4.2 ps at FF once
# extracted.
export MEMORY_HOLD_MARGIN = 10

# routing: antenna repair after global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# run
export NUM_CORES = 8
