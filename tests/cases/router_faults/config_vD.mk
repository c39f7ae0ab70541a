# trial vD of the compact derivative: density 0.5 and a clock tree that starts from inverters
# With the grid made without MACRO_TOP_STRAP_HALO, the router leaves four metal-spacing faults at the
# instruction macros' top-edge pins (runs/router_faults.rst).
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/config_compact.mk

undefine MACRO_TOP_STRAP_HALO
export PLACE_DENSITY = 0.50
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -buf_list "sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16"
