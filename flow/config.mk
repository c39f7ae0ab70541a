export DESIGN_NAME = maizuru_dsp
export DESIGN_NICKNAME = maizuru_dsp
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
LAYOUT_BUILD ?= $(PROJECT_DIR)/build/pnr

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/maizuru_dsp.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/maizuru_dsp_func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# libraries
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
MACRO_VIEWS = $(LAYOUT_BUILD)/views
export SRAM_LIB_FILES = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master)_TT_1p8V_25C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_FILES)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

# outline, frozen at RTL freeze: 5007 sites by 677 rows, 45% at THREADS = 6 (242,714 um2 of cells and
# 1,666,708 um2 of macros at the first synthesis)
export CORE_WIDTH = 2303.22
export CORE_HEIGHT = 1841.44
export CORE_MARGIN_X = 10.12
export CORE_MARGIN_Y = 10.88
export MACRO_AREA = 1666708
export TARGET_UTILIZATION = 45
export UTILIZATION_TOLERANCE = 1
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl

# macro rows
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 60
export MACRO_HALO = 10
export NORTH_BAND = 60
export STREAM_BAND = 130
export MACRO_TOP_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8

# pins
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export SOUTH_PIN_LAYER = met2
export WEST_PIN_LAYER = met3
export SOUTH_PIN_PITCH = 15.18
export WEST_PIN_PITCH = 13.6

# grid and taps
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export STRAP_WIDTH = 1.6
export MET4_STRAP_PITCH = 36.8
export MET5_STRAP_PITCH = 40.8

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.5
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.15

# room that A0's repair keeps on the port-0 path for the A1 metal change (constraints/maizuru_dsp_repair.sdc)
export A1_PORT0_MARGIN = 3.3
export SKIP_REPORT_METRICS = 1

# scan flops after the floorplan, spares and chains after global placement
# Chains are stitched after the full placement, because the pins are fixed at the floorplan and the
# flow then skips its placement without pins.
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_swap.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
# and then a buffer fixed beside each input pin other than the clocks (flow/port_buffers.tcl)
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4

# tie-cell padding before every legalization; the tree and routing hooks set it too
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# extraction rules of sign-off: maximum at the slow corner, minimum at the fast one
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export SLOW_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export FAST_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# clock trees
# Macro clock pins leave before the tree and join the register tree after it. Repair runs in
# POST_CTS_TCL, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export MET1_ADJUSTMENT = 0.45
export MET2_ADJUSTMENT = 0.35
export MET3_ADJUSTMENT = 0.1
export MET4_ADJUSTMENT = 0.1

# repair margins, in every stage that repairs
# Slew repaired with a 20% margin on estimated wires ended up 5% over the limit once extracted, on a net
# that ran round congestion, so the margin is 50%.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# antennas after global routing, in the hook, again after detailed routing, and then by OpenROAD's checker
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# routing: after the antenna check, the drivers of register clock pins over 140 ps at tt on the routed
# wires are sized up, because the tree step only estimates the wires and sign-off allows 150 ps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_slew.tcl
export CLOCK_SLEW_LIMIT = 0.140
export CLOCK_SLEW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB_FILES)
export CLOCK_SLEW_SDC = $(PROJECT_DIR)/constraints/maizuru_dsp_func.sdc
export TYPICAL_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre

# final timing on extracted wires
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
