# Flow of the five-macro derivative: the compact derivative's flow with the data memory in two 512x32
# banks at the east end of the data row, the stream logic in the row's west free width and the south pins
# under it

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline from the level's first synthesis (doc/plan.rst, "Five-macro derivative"): 235,128.0 um2 of cells
# and 1,422,692 um2 of macros over 4750 sites by 465 rows is 59.99% at 1.73:1
export CORE_WIDTH = 2185.00
export CORE_HEIGHT = 1264.80
export MACRO_AREA = 1422692
export MACRO_COUNT = 5
export TARGET_UTILIZATION = 60
export ASPECT_RATIO = 1.73
export ASPECT_TOLERANCE = 0.01

# bands: the port band under the data row holds port registers and pin buffers only
export STREAM_BAND = 40

# macro rows: the instruction row as in the compact derivative; the banks against the east end with a
# 60 um channel between them for the read multiplexers and capture flops, and a 15 um routing-only east
# end for the east bank's read address
export INSTRUCTION_CHANNEL = 33.925
export DATA_CHANNEL = 60
export DATA_EAST_END = 15
export TAPCELL_TCL = $(FLOW_DIR)/taps_compact.tcl
export ROUTING_ONLY_GAP = 60
export ROW_MIN_WIDTH = 30

# The grid's met4 straps over the north band stopped 0.6 um above some of the instruction macros' top-edge
# pins, where no track lets the router reach them (runs/router_faults.rst), so the straps keep 2 um clear
# of every macro's top edge.
export MACRO_TOP_STRAP_HALO = 2

# 150 south pins in the hub's order from the south-west corner, every 11th met2 track
export SOUTH_PIN_START = 12.0
export SOUTH_PIN_PITCH = 5.06

# spares as in the compact derivative
export SPARES_A1_GROUPS = 0
export A1_PORT0_MARGIN = 0
export SPARES_BAND_GATES = nand2_1 nor2_1 inv_1 a21oi_1 o21ai_1 a22oi_1 and2_1 mux2_1 xor2_1
export SPARES_CHANNEL_GATES = nand2_1 nor2_1 inv_1 buf_2 o21ai_1 a22oi_1 mux2_1 xor2_1

# placement: a buffer beside each bank read pin, the capture flops in the channel, then the macro ports' clock
# gates beside their pins
export BANK_PIN_BUFFER = sky130_fd_sc_hd__buf_4
export BANK_PIN_BUFFERS = 128
export CHANNEL_FLOPS_PER_ROW = 2
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/data_banks.tcl

# clock trees as in the compact derivative
export MACRO_CLOCK_SIBLING_DISTANCE = 300
export CLOCK_GATES_AT_CENTRE = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -buf_list "sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16"

# routing: after the antenna check, the drivers of register clock pins over 140 ps at tt on the routed
# wires are sized up, because the tree step only estimates the wires and sign-off allows 150 ps
# (runs/five_macro.rst)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_slew.tcl
export CLOCK_SLEW_LIMIT = 0.140
export CLOCK_SLEW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB_FILES)
export CLOCK_SLEW_SDC = $(PROJECT_DIR)/constraints/maizuru_dsp_func.sdc
export TYPICAL_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
