foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# parasitics at this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# arrival at each clock's reference register at this corner, for the hand-off constraints
set out [open $::env(HANDOFF_ARRIVALS) w]
foreach {clock reference} [list core_clk $core_reference fab_clk $fabric_reference] {
  set pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  puts $out "$clock [expr {($early + $late) / 2}]"
}
close $out

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name maizuru_dsp $::env(HANDOFF_LIB)
