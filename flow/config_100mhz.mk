# Flow of the 100 MHz grade: A0's flow and outline, with the ordinary spare mix and a planned core_clk tree

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# A1's logic is synthesized, so the spares are the ordinary mix without A1's own groups
export SPARES_A1_GROUPS = 0
export A1_PORT0_MARGIN = 0

# routing: the antenna check alone, since the tree's routed slew stays under 140 ps at tt
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antenna_check.tcl

# core_clk tree: a root at the west pin, a trunk to the middle band and its two branches brought to one
# mean arrival (flow/cts_100mhz.tcl, flow/cts_repair_100mhz.tcl), with trees of clock buffers alone below
export PRE_CTS_TCL = $(FLOW_DIR)/cts_100mhz.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_100mhz.tcl
export CTS_ARGS = -root_buf sky130_fd_sc_hd__clkbuf_16 -no_inverters -max_skew 0.10 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
