# Functional constraints of the 100 MHz grade: A0's functional constraints with core_clk at 10.0 ns and the
# crossings bounded by that period. Every other line is A0's.

# clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# scan held off
# scan_en is low in functional operation, which selects the data pin of every scan flop and leaves the
# clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan data pins, which scan_en = 0 deselects, so no value of it matters in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {thread_event[*]}]

# the macros' address and mask pins carry a 0.04 ns limit that no cell meets, so they are held to this one
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their own delays take twice the derate
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fab_clk]

# stream ports
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$fabric_reference -max 8.0 $stream_inputs
set_input_delay {*}$fabric_reference -min 0.0 $stream_inputs
set_output_delay {*}$fabric_reference -max 8.0 $stream_outputs
set_output_delay {*}$fabric_reference -min 0.0 $stream_outputs

# resets
set_input_delay {*}$core_reference -max 5.4 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_reference -max 5.4 [get_ports fab_rst_n]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports fab_rst_n]

# thread events
set_output_delay {*}$core_reference -max 5.4 [get_ports {thread_event[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {thread_event[*]}]

# clock-domain crossings
# Every crossing is bounded by 10.0 ns of data path, one core_clk period. That keeps the skew between the
# bits of a Gray pointer under either source period, lets a FIFO word settle a full core cycle before the
# synchronized pointer that releases it is used, and keeps the fabric reset ahead of the pointer clear
# that follows it one fab_clk cycle (20 ns) later in u_stream.
set crossing_bound 10.0

# Gray-coded FIFO pointers into the first stage of their synchronizers, one bit changing per source clock
set core_pointer_stages [get_cells -hierarchical {*u_in_fifo.u_wr_ptr_sync.stage1_q* *u_out_fifo.u_rd_ptr_sync.stage1_q*}]
set fabric_pointer_stages [get_cells -hierarchical {*u_in_fifo.u_rd_ptr_sync.stage1_q* *u_out_fifo.u_wr_ptr_sync.stage1_q*}]
# fabric pointers into core_clk synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_pointer_stages
# no hold check on the fabric pointers, whose clock has no fixed phase to core_clk
set_false_path -hold -from [get_clocks fab_clk] -to $core_pointer_stages
# core pointers into fab_clk synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_pointer_stages
# no hold check on the core pointers, whose clock has no fixed phase to fab_clk
set_false_path -hold -from [get_clocks core_clk] -to $fabric_pointer_stages

# fabric reset (fab_rst_q) into the core side's stream logic through a two-flop synchronizer
set fabric_reset_stage [get_cells -hierarchical *u_fab_reset_sync.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_reset_stage
# no hold check on the fabric reset, whose clock has no fixed phase to core_clk
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_reset_stage

# the core side's view of that reset, returned to the fabric port logic through a two-flop synchronizer
set core_ready_stage [get_cells -hierarchical *u_core_ready_sync.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_ready_stage
# no hold check on the returned reset, whose clock has no fixed phase to fab_clk
set_false_path -hold -from [get_clocks core_clk] -to $core_ready_stage

# inbound FIFO words, read on core_clk only once the synchronized write pointer has passed them
set inbound_words [get_cells -hierarchical *u_in_fifo.storage_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $inbound_words -to [get_clocks core_clk]
# no hold check on inbound FIFO words, which stand still while the synchronized pointer releases them
set_false_path -hold -from $inbound_words -to [get_clocks core_clk]

# outbound FIFO words, read on fab_clk only once the synchronized write pointer has passed them
set outbound_words [get_cells -hierarchical *u_out_fifo.storage_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $outbound_words -to [get_clocks fab_clk]
# no hold check on outbound FIFO words, which stand still while the synchronized pointer releases them
set_false_path -hold -from $outbound_words -to [get_clocks fab_clk]

# scan lockup latches, placed where a chain passes from core_clk to fab_clk flops once the chains are stitched
set lockup_latches [get_cells -quiet -hierarchical scan_lockup_*]
if {[llength $lockup_latches]} {
  # The lockup latches carry scan data only, into scan pins that scan_en = 0 deselects here, so their
  # paths into fab_clk flops are bounded like a crossing. Shift mode times them against the tester clock.
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches -to [get_clocks fab_clk]
  # no hold check on the lockup latches, whose scan data no fab_clk flop takes in this mode
  set_false_path -hold -from $lockup_latches -to [get_clocks fab_clk]
}
