set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_of {net} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input ne "NULL"} {
      set gated 1
    } else {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return {}
}

# ungated clock leaves, with the place of each flop on them
set leaves {}
set scan_en NULL
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set scan_en [[$inst findITerm SCE] getNet]
  set net [[$inst findITerm CLK] getNet]
  lassign [clock_of $net] clock gated
  if {$clock ne "" && !$gated} {
    set box [$inst getBBox]
    lappend leaves [list $net $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {$scan_en eq "NULL"} {
  error "spares: no scan flop has its SCE on scan_en"
}

# the stream band lies below the lowest macro
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

# free area: the rows, which are cut around the macros, less hard blockages.
# Soft blockages only keep the placer's logic out of the macro channels, so spares may stand there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# groups are 24 um wide, as many rows as their cells need
set group_width [expr {24 * $dbu}]

# south-west corner of the free site nearest a point for a group of some rows, within a box around it
proc nearest_site {x y reach_x reach_y rows} {
  upvar core core row_height row_height site_width site_width group_width group_width
  upvar row_spans row_spans hard_blockages hard_blockages dbu dbu
  set step [expr {10 * $dbu}]
  set candidates {}
  for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx $step} {
    for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy $step} {
      lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    set row [expr {int(floor(double($cy - [$core yMin]) / $row_height)) - $rows / 2}]
    set left [expr {[$core xMin] + (($cx - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set right [expr {$left + $group_width}]
    set bottom [expr {[$core yMin] + $row * $row_height}]
    set top [expr {$bottom + $rows * $row_height}]
    set free 1
    for {set index $row} {$index < $row + $rows && $free} {incr index} {
      set free 0
      if {[dict exists $row_spans $index]} {
        foreach span [dict get $row_spans $index] {
          if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
            set free 1
          }
        }
      }
    }
    foreach box $hard_blockages {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        set free 0
      }
    }
    if {$free} {
      return [list $left $bottom [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
  }
  return {}
}

proc nearest_neighbour {site sites} {
  lassign $site left bottom x y
  set nearest {}
  foreach other $sites {
    lassign $other other_left other_bottom other_x other_y
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if {$other ne $site && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $other_x $other_y]
    }
  }
  return $nearest
}

# macro rows and the bands between them, edges a halo away from the macros
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set bands {}
set band_bottom [$core yMin]
foreach bottom [lsort -integer [dict keys $macro_rows]] {
  set row_top [tcl::mathfunc::max {*}[lmap macro [dict get $macro_rows $bottom] {lindex $macro 2}]]
  lappend bands [list $band_bottom [expr {$bottom - $halo}] $bottom $row_top]
  set band_bottom [expr {$row_top + $halo}]
}
lappend bands [list $band_bottom [$core yMax] {} {}]

# a grid over each band whose pitch stays 5 um under the 200 um allowed, for the legalizer's moves
set limit [expr {195 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $limit))}]
set pitch_x [expr {[$core dx] / $columns}]
set centres {}
set band_rows {}
foreach band $bands {
  lassign $band y0 y1
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $limit)))}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set ys {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch_y + $pitch_y / 2}]
    lappend ys $y
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list band [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}] $y \
        [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    }
  }
  lappend band_rows $ys
}

# a column of groups along each channel between macros and at the row ends, spaced evenly between the
# nearest grid rows below and above
set index 0
foreach bottom [lsort -integer [dict keys $macro_rows]] {
  set below [lindex [lindex $band_rows $index] end]
  set above [lindex [lindex $band_rows $index+1] 0]
  incr index
  set span [expr {$above - $below}]
  set count [expr {int(ceil(double($span) / $limit)) - 1}]
  set edges [list [$core xMin]]
  foreach macro [lsort -integer -index 0 [dict get $macro_rows $bottom]] {
    lappend edges [expr {[lindex $macro 0] - $halo}] [expr {[lindex $macro 1] + $halo}]
  }
  lappend edges [$core xMax]
  # a gap wider than the grid's limit, such as a row end that holds logic, gets a column of the bands'
  # groups at each pitch
  foreach {x0 x1} $edges {
    if {$x1 - $x0 < $group_width} {
      continue
    }
    set gap_columns [expr {max(1, int(ceil(double($x1 - $x0) / $limit)))}]
    set gap_pitch [expr {($x1 - $x0) / $gap_columns}]
    set kind [expr {$gap_columns > 1 ? "band" : "channel"}]
    for {set column 0} {$column < $gap_columns} {incr column} {
      for {set step 1} {$step <= $count} {incr step} {
        lappend centres [list $kind [expr {$x0 + $column * $gap_pitch + $gap_pitch / 2}] \
          [expr {$below + $step * $span / ($count + 1)}] [expr {($gap_pitch - $group_width) / 2}] \
          [expr {$span / ($count + 1) / 2}]]
      }
    }
  }
}

# cells of a group: two scan flops, a tie cell, and gates by where the group stands
# The bands hold the logic and get the wider mix. Channels and the north band hold buffers and ties.
# A level whose groups must grow to reach its share names its mixes in SPARES_BAND_GATES and
# SPARES_CHANNEL_GATES.
set band_gates [expr {[info exists ::env(SPARES_BAND_GATES)] ? $::env(SPARES_BAND_GATES) : {nand2_1 nor2_1 inv_1 a21oi_1}}]
set channel_gates [expr {[info exists ::env(SPARES_CHANNEL_GATES)] ? $::env(SPARES_CHANNEL_GATES) : {nand2_1 inv_1}}]
set groups {}
set group 0
foreach centre $centres {
  lassign $centre kind x y reach_x reach_y
  set gates $channel_gates
  if {$kind eq "band" && $y < [lindex $bands end 0]} {
    set gates $band_gates
  }
  set cells [list flop0 sdfxtp_1 flop1 sdfxtp_1]
  set index 2
  foreach gate $gates {
    lappend cells [regsub {_[0-9]+$} $gate ""]_$index $gate
    incr index
  }
  lappend groups [list $group $x $y $reach_x $reach_y $cells]
  incr group
}

# groups of the A1 parts that need flops, beside the cells of their hooks
# Each holds the part's cells and an inverter, a NAND2 and a NOR2 in reserve. A design that synthesizes
# A1's logic, as the 100 MHz grade does, sets SPARES_A1_GROUPS to 0 and gets the ordinary mix alone.
set hook_places {}
set a1_parts {}
if {![info exists ::env(SPARES_A1_GROUPS)] || $::env(SPARES_A1_GROUPS)} {
  source [file join [file dirname [info script]] .. eco a1 parts.tcl]
}
dict for {part entry} $a1_parts {
  set xs {}
  set ys {}
  foreach name [dict get $entry hooks] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spares: no net $name for the A1 part $part"
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set hook_places $part [list $x $y]

  # A hook net keeps its synthesized driver and gets no buffer, and the spares that A1 hangs on it can
  # stand over 100 um away when its cells are spread. Its driver is raised to drive strength 4 and kept
  # from the power recovery, so that the metal change does not meet a one-stage driver with a long wire.
  foreach name [dict get $entry hooks] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(sky130_fd_sc_hd__\w+)_([0-9]+)$} [[$inst getMaster] getName] -> function strength]
          && $strength < 4 && [set stronger [$db findMaster ${function}_4]] ne "NULL"} {
        puts "spares: A1 hook $name: [$inst getName] from [[$inst getMaster] getName] to ${function}_4"
        $inst swapMaster $stronger
      }
      $inst setDoNotTouch 1
    }
  }
  if {"sdfxtp_1" ni [dict values [dict get $entry cells]]} {
    continue
  }
  set cells [list {*}[dict get $entry cells] reserve_inv inv_1 reserve_nand2 nand2_1 reserve_nor2 nor2_1]
  lappend groups [list $part $x $y [expr {100 * $dbu}] [expr {100 * $dbu}] $cells]
}

# build and place
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set sites {}
set band_groups 0
foreach entry $groups {
  lassign $entry group x y reach_x reach_y cells
  set width 0
  foreach {name master} $cells {
    incr width [[$db findMaster sky130_fd_sc_hd__$master] getWidth]
  }
  incr width [$tie_master getWidth]
  set rows [expr {int(ceil(double($width) / ($group_width - 4 * $site_width)))}]
  set site [nearest_site $x $y $reach_x $reach_y $rows]
  if {$site eq ""} {
    puts [format "spares: no site for group %s near (%.0f, %.0f) um" $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
    continue
  }
  lappend sites $site
  lassign $site left bottom x y

  set clocks {core_clk core_clk}
  if {$y < $band_top && [string is integer $group]} {
    set clocks {core_clk fab_clk}
    incr band_groups
  }
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  [$tie findITerm LO] connect $tie_net

  set placed {}
  set flops 0
  foreach {name master} $cells {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] spare_${group}_$name]
    if {[regexp {^sdf} $master]} {
      set clock [lindex $clocks [expr {min($flops, 1)}]]
      incr flops
      set leaf {}
      foreach candidate $leaves {
        lassign $candidate net leaf_clock leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_clock eq $clock && ($leaf eq "" || $distance < [lindex $leaf 1])} {
          set leaf [list $net $distance]
        }
      }
      if {$leaf eq ""} {
        error "spares: no ungated $clock leaf for group $group"
      }
      [$inst findITerm CLK] connect [lindex $leaf 0]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SCE] connect $scan_en
    } else {
      # the flops stay free of dont_touch, because the clock tree builder stops at such a sink
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    lappend placed $inst
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lappend placed $tie

  set cursor_x $left
  set cursor_y $bottom
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $left + $group_width} {
      set cursor_x $left
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x $width
  }
}

# report
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set widest 0.0
foreach site [expr {[llength $sites] > 1 ? $sites : {}}] {
  set widest [expr {max($widest, [lindex [nearest_neighbour $site $sites] 0] / $dbu)}]
}
puts [format "spares: %d groups (%d with a fab_clk flop), grid of %d columns at %.1f um" \
  [llength $sites] $band_groups $columns [expr {double($pitch_x) / $dbu}]]
dict for {part place} $hook_places {
  puts [format "spares: A1 part %s joins its hooks near (%.0f, %.0f) um" $part \
    [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}]]
}
puts [format "spares: widest spacing to a neighbour %.1f um" $widest]
puts [format "spares: %.0f um2 of %.0f um2 cell area, %.2f %%" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]
