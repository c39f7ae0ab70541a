# writes a mode's hand-off constraints as plain SDC: the constraints with numeric port references are
# read against the routed netlist and written back with every variable, loop and expression resolved
foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maizuru_dsp
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
