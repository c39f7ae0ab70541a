set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

proc to_dbu {microns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  expr {round($microns * $dbu / $grid) * $grid}
}

proc macro_row {pattern} {
  set row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      lappend row [list $index $inst]
    }
  }
  if {[llength $row] == 0} {
    utl::error FLW 911 "no macro matches $pattern"
  }
  if {[llength [lsort -unique [lmap entry $row {[[lindex $entry 1] getMaster] getName}]]] > 1} {
    utl::error FLW 916 "macros of more than one master match $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
}

# top edges sit just above a global-routing cell boundary
proc top_edge {microns rounding} {
  set pitch $::env(MACRO_TOP_PITCH)
  set offset $::env(MACRO_TOP_OFFSET)
  set steps [expr {($microns - $offset) / $pitch}]
  set steps [expr {$rounding eq "floor" ? floor($steps) : round($steps)}]
  expr {$steps * $pitch + $offset}
}

# each row's channel is MACRO_CHANNEL unless the flow names one for the row
proc row_channel {name} {
  to_dbu [expr {[info exists ::env($name)] ? $::env($name) : $::env(MACRO_CHANNEL)}]
}
set instruction_channel [row_channel INSTRUCTION_CHANNEL]
set data_channel [row_channel DATA_CHANNEL]
set instruction_row [macro_row {^u_imem.u_slot([0-9]+).u_macro$}]
set data_row [macro_row {^u_dmem.u_(?:lane|bank)([0-9]+).u_macro$}]

# instruction row under the north band
set master [[lindex $instruction_row 0] getMaster]
set core_top [expr {double([$core yMax]) / $dbu}]
set instruction_y [expr {[to_dbu [top_edge [expr {$core_top - $::env(NORTH_BAND)}] floor]] - [$master getHeight]}]

# data row over the stream band
set master [[lindex $data_row 0] getMaster]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set data_top [expr {$core_bottom + $::env(STREAM_BAND) + double([$master getHeight]) / $dbu}]
set data_y [expr {[to_dbu [top_edge $data_top round]] - [$master getHeight]}]

# both rows centred, mirrored about x, with channels between macros and at the ends
# With DATA_EAST_END set, the data row ends that far from the core's east edge instead, and the row's
# west end is left to cells.
foreach {row y channel} [list $instruction_row $instruction_y $instruction_channel $data_row $data_y $data_channel] {
  set width [[[lindex $row 0] getMaster] getWidth]
  set height [[[lindex $row 0] getMaster] getHeight]
  set count [llength $row]
  set row_width [expr {$count * $width + ($count + 1) * $channel}]
  set x [expr {[$core xMin] + [to_dbu [expr {double([$core dx] - $row_width) / 2 / $dbu}]] + $channel}]
  set east_end 0
  if {$row eq $data_row && [info exists ::env(DATA_EAST_END)]} {
    set east_end [to_dbu $::env(DATA_EAST_END)]
    set x [expr {[$core xMax] - $east_end - $count * $width - ($count - 1) * $channel}]
  }
  foreach inst $row {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation MX -exact
    $inst setPlacementStatus FIRM
    set blockage [odb::dbBlockage_create $block [expr {$x - $channel}] $y $x [expr {$y + $height}]]
    $blockage setSoft
    set x [expr {$x + $width + $channel}]
  }
  if {$east_end > 0} {
    set x [expr {$x - $channel + $east_end}]
  }
  set blockage [odb::dbBlockage_create $block [expr {$x - ($east_end > 0 ? $east_end : $channel)}] $y $x [expr {$y + $height}]]
  $blockage setSoft
}

# legal macros
foreach inst [concat $instruction_row $data_row] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 913 "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "MX"} {
    utl::error FLW 914 "[$inst getName] is not mirrored about x"
  }
  foreach other [concat $instruction_row $data_row] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 915 "[$inst getName] overlaps [$other getName]"
    }
  }
  utl::report [format "%s at %.3f %.3f %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
