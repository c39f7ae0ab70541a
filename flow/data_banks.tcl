set block [ord::get_db_block]

# data bank read pins
# Each read data pin of a bank drives a wire of 150 to 540 um to its multiplexer in the channel, several
# times what the pin may drive, so it gets a buffer of its own, fixed at the free row site nearest the pin
# before global placement.
set buffer_master [[ord::get_db] findMaster $::env(BANK_PIN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "bank buffers: no master $::env(BANK_PIN_BUFFER)"
}
set buffer_width [$buffer_master getWidth]

set ::bank_blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::bank_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc bank_site_free {box x width} {
  foreach other $::bank_blocked {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
      return 0
    }
  }
  return 1
}

proc bank_place_near {inst pin_x pin_y} {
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
        if {$try >= [$box xMin] && $try + $width <= [$box xMax] && [bank_site_free $box $try $width]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $try [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::bank_blocked [list $try [$box yMin] [expr {$try + $width}] [$box yMax]]
          return 1
        }
      }
    }
  }
  return 0
}

set inserted 0
foreach inst [$block getInsts] {
  if {![regexp {^u_dmem.u_bank[0-9]+.u_macro$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^dout[01]\[[0-9]+\]$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "bank_pin_buffer_$inserted"]
    set pin_net [odb::dbNet_create $block "bank_pin_net_$inserted"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![bank_place_near $buffer $pin_x $pin_y]} {
      error "bank buffers: no free site near [$inst getName]/[[$iterm getMTerm] getName]"
    }
    incr inserted
  }
}
if {$inserted != $::env(BANK_PIN_BUFFERS)} {
  error "bank buffers: $inserted inserted, $::env(BANK_PIN_BUFFERS) expected"
}
utl::report "bank read pins buffered: $inserted"

# capture flops in the channel
# The capture flops of each port and the bank registers that steer their multiplexers are fixed in the
# channel between the banks, those of port 0 from the row's top down and those of port 1 from its bottom
# up, a few to a row, so that the multiplexers follow them there and the half-cycle read ends in the
# channel instead of wherever the flops' loads pull them.
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dmem.u_bank[0-9]+.u_macro$} [$inst getName]]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set channel_left [[[lindex $banks 0] getBBox] xMax]
set channel_right [[[lindex $banks 1] getBBox] xMin]
set row_bottom [[[lindex $banks 0] getBBox] yMin]
set row_top [[[lindex $banks 0] getBBox] yMax]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right && [$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
if {[llength $channel_rows] == 0} {
  error "data banks: no rows in the channel between the banks"
}
set channel_rows [lmap entry [lsort -integer -index 0 $channel_rows] {lindex $entry 1}]

set groups [dict create port0 {} port1 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dmem\.ls_rdata\\\[([0-9]+)\\\]} $name -> bit]} {
    dict lappend groups port0 [list $bit $inst]
  } elseif {[regexp {^u_dmem\.rd_data\\\[([0-9]+)\\\]} $name -> bit]} {
    dict lappend groups port1 [list $bit $inst]
  } elseif {[string match {u_dmem.port0_bank_q*} $name]} {
    dict lappend groups port0 [list -1 $inst]
  } elseif {[string match {u_dmem.read_bank_q*} $name]} {
    dict lappend groups port1 [list -1 $inst]
  }
}
set per_row $::env(CHANNEL_FLOPS_PER_ROW)
set placed_flops 0
foreach {group rows} [list port0 [lreverse $channel_rows] port1 $channel_rows] {
  set flops [lmap entry [lsort -integer -index 0 [dict get $groups $group]] {lindex $entry 1}]
  if {[llength $flops] != 33} {
    error "data banks: [llength $flops] capture flops and bank registers of $group, 33 expected"
  }
  set index 0
  foreach inst $flops {
    set row [lindex $rows [expr {$index / $per_row}]]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($index % $per_row) * (([$box dx] / $per_row) / $site) * $site}]
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set try $x} {$try + $width <= [$box xMax]} {incr try $site} {
      if {[bank_site_free $box $try $width]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $try [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::bank_blocked [list $try [$box yMin] [expr {$try + $width}] [$box yMax]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "data banks: no free site for [$inst getName] in the channel row at [$box yMin]"
    }
    incr index
    incr placed_flops
  }
}
global_connect
utl::report "capture flops and bank registers fixed in the channel: $placed_flops"

source [file join [file dirname [info script]] clock_gates.tcl]
