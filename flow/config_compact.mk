# Flow of the compact derivative: A0's flow with a 1.5:1 outline at 60% utilization at start, a narrower
# instruction row whose channels carry routes only, and the ordinary spare mix

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline from the level's first synthesis (doc/plan.rst, "Compact derivative"): 243,075.6 um2 of cells
# and 1,666,708 um2 of macros over 4750 sites by 536 rows is 59.95% at 1.499:1
export CORE_WIDTH = 2185.00
export CORE_HEIGHT = 1457.92
export TARGET_UTILIZATION = 60
export ASPECT_RATIO = 1.5
export ASPECT_TOLERANCE = 0.01

# macro rows: the data row keeps 60 um channels and 91.9 um ends; the instruction row's 135.7 um of gaps
# make two channels and two ends of 33.925 um each
export INSTRUCTION_CHANNEL = 33.925
export DATA_CHANNEL = 60

# gaps narrower than 60 um carry routes only: their row pieces, 13.9 um between macros and 23.9 um at
# the ends, are dropped, while the 40 um pieces in the data row's channels stay
export TAPCELL_TCL = $(FLOW_DIR)/taps_compact.tcl
export ROUTING_ONLY_GAP = 60
export ROW_MIN_WIDTH = 30

# The grid's met4 straps over the north band stopped 0.6 um above some of the instruction macros' top-edge
# pins, where no track lets the router reach them (runs/router_faults.rst), so the straps keep 2 um clear
# of every macro's top edge.
export MACRO_TOP_STRAP_HALO = 2

# 150 south pins over the 2,205.24 um edge, every 31st met2 track
export SOUTH_PIN_PITCH = 14.26

# A1's logic is synthesized, so the spares are the ordinary mix without A1's own groups
export SPARES_A1_GROUPS = 0
export A1_PORT0_MARGIN = 0

# routing: the antenna check alone, since the tree's routed slew stays under 140 ps at tt
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antenna_check.tcl

# The 200 um grid over the smaller outline gives 63 groups, 1.39% of cell area with A0's mixes, so each
# group gains a multiplexer, an XOR, an OAI and an AOI22 for functional changes, the bands' groups an AND
# as well and the channels' groups a buffer and a NOR: about 2% of the routed cell area.
export SPARES_BAND_GATES = nand2_1 nor2_1 inv_1 a21oi_1 o21ai_1 a22oi_1 and2_1 mux2_1 xor2_1
export SPARES_CHANNEL_GATES = nand2_1 nor2_1 inv_1 buf_2 o21ai_1 a22oi_1 mux2_1 xor2_1

# The west end gap of the instruction row holds no rows, and the north band few flops, so the nearest leaf
# to slot 0's write-port clock pin lies 528 um away. Such a pin gets a copy of its leaf's driver instead
# of that long wire on the leaf, which pushed the leaf's slew past the limit.
export MACRO_CLOCK_SIBLING_DISTANCE = 300

# Each macro port's clock gate is fixed beside its clock pin before global placement
# (flow/clock_gates.tcl), and the FIFO entries' and the register file's gates start their trees at the
# centre of their flops (flow/cts.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clock_gates.tcl
export CLOCK_GATES_AT_CENTRE = 1

# Where clock gates share the tree, the tree builder keeps to the buffer family and balanced short branches
# with buf_1 and buf_2 cells, which the routed wires slowed until the core_clk flops spread over 0.38 ns
# at the slow corner. The level's trees are built from buf_4 upward.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -buf_list "sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16"

# placement
# A0's density of 0.5 stays, although it leaves the east end of the middle band empty: lower densities
# also spread the stream band's logic, whose nets then overflow the data row's channels, and the first
# global route and the clock spread varied widely from one layout to the next (runs/compact_power.rst).
