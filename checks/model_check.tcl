# worst slack at each signal port of the block, either flat with the corner's parasitics or through the
# block's timing model in a one-instance top
foreach lib $::env(MODEL_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design $::env(MODEL_CHECK_TOP)
if {$::env(MODEL_CHECK_SPEF) ne ""} {
  read_spef $::env(MODEL_CHECK_SPEF)
}
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]

proc port_slack {direction port delay} {
  set slack ""
  foreach path_end [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  format %.4f $slack
}

set out [open $::env(MODEL_CHECK_OUT) w]
foreach port [all_inputs -no_clocks] {
  puts $out "[get_full_name $port] [port_slack from $port max] [port_slack from $port min]"
}
foreach port [all_outputs] {
  puts $out "[get_full_name $port] [port_slack to $port max] [port_slack to $port min]"
}
close $out
puts "ports: [expr {[llength [all_inputs -no_clocks]] + [llength [all_outputs]]}]"
