set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# first track at or nearest a place, and the step between pins, in database units
proc track_grid {layer_name microns direction pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pin_step [expr {round($pitch * $dbu)}]
  if {$pin_step % $step != 0} {
    utl::error FLW 922 "pin pitch $pitch um is not a whole number of $layer_name tracks"
  }
  list [expr {$origin + round(($microns * $dbu - $origin) / double($step)) * $step}] $pin_step
}

# south edge in the hub's order, from the south-west corner
set south_pins {}
for {set group 0} {$group < 8} {incr group} {
  foreach port {s_axis m_axis} {
    lappend south_pins {*}[lrange [bus_bits ${port}_tdata] [expr {8 * $group}] [expr {8 * $group + 7}]]
    lappend south_pins [lindex [bus_bits ${port}_tkeep] $group]
  }
}
lappend south_pins s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready

# centred on the core, or from SOUTH_PIN_START where the flow sets it
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {$core_middle - ([llength $south_pins] - 1) * $::env(SOUTH_PIN_PITCH) / 2.0}]
if {[info exists ::env(SOUTH_PIN_START)]} {
  set x $::env(SOUTH_PIN_START)
}
lassign [track_grid $::env(SOUTH_PIN_LAYER) $x x $::env(SOUTH_PIN_PITCH)] x step
set y [expr {double([$die yMin]) / $dbu}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $::env(SOUTH_PIN_LAYER) -location [list [expr {double($x) / $dbu}] $y] \
    -force_to_die_boundary
  incr x $step
}

# west edge, from north to south, around the middle of the core
set west_pins [list core_clk fab_clk core_rst_n fab_rst_n scan_en {*}[bus_bits scan_in] {*}[bus_bits scan_out] \
  {*}[bus_bits thread_event]]
set core_centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set y [expr {$core_centre + ([llength $west_pins] - 1) * $::env(WEST_PIN_PITCH) / 2.0}]
lassign [track_grid $::env(WEST_PIN_LAYER) $y y $::env(WEST_PIN_PITCH)] y step
set x [expr {double([$die xMin]) / $dbu}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $::env(WEST_PIN_LAYER) -location [list $x [expr {double($y) / $dbu}]] \
    -force_to_die_boundary
  incr y -$step
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 921 "ports without a place: $unplaced"
}
