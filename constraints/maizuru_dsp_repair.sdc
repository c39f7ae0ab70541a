# Repair constraints of the layout flow: make appends this file to the functional constraints. Shift mode
# is timed by sign-off alone, so its hold paths are opened here for the flow's repair: the scan ports are
# free and timed, and the crossings between core_clk and fab_clk, which shift mode times as one tester
# clock, keep their hold checks. Functional hold between the two clocks then meets edges that coincide,
# as in shift mode.

# scan ports
unset_case_analysis [get_ports {scan_en scan_in[*]}]
# Shift mode gives these ports 30 ns of a 50 ns cycle. Their maximum delay here only keeps setup repair
# off paths that the tester clock times loosely.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max 4.0 $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
foreach port [get_ports {scan_out[*]}] {
  set reference $core_reference
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {"fab_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set reference $fabric_reference
    }
  }
  set_output_delay {*}$reference -max 4.0 $port
  set_output_delay {*}$reference -min 0.0 $port
}

# In shift mode both clock pins take the tester's clock, so a scan path from the core_clk-timed scan
# ports into fab_clk flops or scan_out[3] has a whole shift cycle. The functional clocks would give it the
# 4 ns between a core_clk and the next fab_clk edge, which never occurs in shift. Sign-off's shift mode
# times its setup.
set_false_path -setup -from $scan_inputs -to [get_clocks fab_clk]

# crossings with hold
unset_path_exceptions -hold -from [get_clocks fab_clk] -to $core_pointer_stages
unset_path_exceptions -hold -from [get_clocks core_clk] -to $fabric_pointer_stages
unset_path_exceptions -hold -from [get_clocks fab_clk] -to $fabric_reset_stage
unset_path_exceptions -hold -from [get_clocks core_clk] -to $core_ready_stage
unset_path_exceptions -hold -from $inbound_words -to [get_clocks core_clk]
unset_path_exceptions -hold -from $outbound_words -to [get_clocks fab_clk]
if {[llength $lockup_latches]} {
  unset_path_exceptions -hold -from $lockup_latches -to [get_clocks fab_clk]
}

# revision A1's margin on the port-0 path
# The metal change puts the arbitration gates and ls_request's buffer tree between dmem_in_valid and the
# inbound write's accept, which adds about 2.9 ns to every path through dmem_in_valid. A0's repair holds
# those paths A1_PORT0_MARGIN short of the core period, so that the change still meets it. A level that
# synthesizes A1's logic sets the margin to 0. Sign-off's constraints carry no such bound.
if {[info exists ::env(A1_PORT0_MARGIN)] && $::env(A1_PORT0_MARGIN) > 0} {
  set_max_delay [expr {[get_property [get_clocks core_clk] period] - $::env(A1_PORT0_MARGIN)}] \
    -through [get_nets dmem_in_valid]
}
