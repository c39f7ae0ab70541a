# a hand-off constraints file, read against the routed netlist without the sign-off command's sdc.tcl
foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maizuru_dsp
read_sdc $::env(HANDOFF_SDC)
puts "clocks: [llength [all_clocks]]"
