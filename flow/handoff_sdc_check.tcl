# a hand-off constraints file, read against the routed netlist without the sign-off command's sdc.tcl;
# the endpoint slacks let the make step compare it with the file that it was written from
foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maizuru_dsp
read_sdc $::env(HANDOFF_SDC)
puts "clocks: [llength [all_clocks]]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
# every path from an input and to an output, where the port delays act, and the worst paths of each group
report_checks -path_delay min_max -from [all_inputs] -group_path_count 2000 -format end -digits 4
report_checks -path_delay min_max -to [all_outputs] -group_path_count 2000 -format end -digits 4
report_checks -path_delay min_max -group_path_count 500 -format end -digits 4
