# worst setup path of each class at one corner, flat, with the sign-off parasitics; or, given CLASS_ODB, on
# a placed database with the placement's wire estimates and ideal clocks

foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLASS_ODB)]} {
  read_db $::env(CLASS_ODB)
  read_sdc $::env(CLASS_SDC)
  source $::env(CLASS_RC_TCL)
  estimate_parasitics -placement
} else {
  read_verilog $::env(CLASS_NETLIST)
  link_design maizuru_dsp
  read_spef $::env(CLASS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
}

proc on_macro {pin} {
  expr {![get_property $pin is_port] && [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]}
}

proc class_of {end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  if {[get_property $start is_port]} {
    return "input port ($launch)"
  }
  if {[get_property $stop is_port]} {
    return "output port ($capture)"
  }
  if {[on_macro $start]} {
    return "SRAM read"
  }
  if {[on_macro $stop]} {
    return "SRAM input"
  }
  if {$launch ne $capture} {
    return "between clocks"
  }
  return "register to register ($capture)"
}

set worst [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set class [class_of $end]
  set slack [get_property $end slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start stop
  puts [format "class %-34s %8.3f  %s -> %s" $class $slack $start $stop]
}
