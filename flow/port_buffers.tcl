# A buffer beside each input pin
#
# Each input port other than the two clocks drives one buffer, fixed at the free row site nearest its pin,
# and nothing else. The wire between pin and buffer is then a few microns long, so the hand-off timing
# model, which sees the port as a lumped capacitance driven by the chip and times the block behind it from
# an ideal ramp at the pin, times the port as the flat block does. A long RC wire between the pin and the
# first cell makes the model's hold optimistic.
# The buffer and the port's net are dont_touch, so that repair neither removes the buffer nor puts a cell
# between it and the pin; the net behind it is repaired as any other.

set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$port_buffer_master eq "NULL"} {
  error "port buffers: no master $::env(PORT_BUFFER_CELL)"
}

set ::port_blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::port_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::port_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc port_site_free {box x width} {
  foreach other $::port_blocked {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
      return 0
    }
  }
  return 1
}

# the free site nearest the pin, searched in the ten nearest rows, up to 200 sites either way
proc port_place_near {inst pin_x pin_y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}] $row $x]
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 9] {
    lassign $candidate distance row x
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set step 0} {$step < 200} {incr step} {
      foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
        set try [expr {$x + $offset}]
        if {$try >= [$box xMin] && $try + $width <= [$box xMax] && [port_site_free $box $try $width]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $try [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::port_blocked [list $try [$box yMin] [expr {$try + $width}] [$box yMax]]
          return 1
        }
      }
    }
  }
  return 0
}

set placed 0
set inserted 0
set worst 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  # the flow's own port buffer (input<n>) where it is the only load, else a new one that takes every load,
  # so that the root of the scan_en tree stays among its loads
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [$inst getName]]} {
    $inst swapMaster $port_buffer_master
  } else {
    set inst [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_[regsub -all {[][]} [$bterm getName] _]]
    set inst [$block findInst [get_name $inst]]
    incr inserted
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![port_place_near $inst $pin_x $pin_y]} {
    error "port buffers: no free site near [$bterm getName]"
  }
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  lassign [$inst getLocation] x y
  set distance [expr {double(abs($x + [$port_buffer_master getWidth] / 2 - $pin_x) + abs($y - $pin_y)) / \
    [$block getDbUnitsPerMicron]}]
  set worst [expr {max($worst, $distance)}]
  incr placed
}
utl::report [format "port buffers: %d inputs, %d buffers inserted, each fixed at most %.1f um from its pin" \
  $placed $inserted $worst]
