foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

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

# groups by name, cell area by master
set groups {}
set cell_area 0.0
set spare_area 0.0
set band_top {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$band_top eq "" || $bottom < $band_top} {
      set band_top $bottom
    }
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  }
}
if {$band_top eq ""} {
  set band_top 0
}
if {[dict size $groups] == 0} {
  puts "spare report: FAIL: no spare group in $::env(SPARE_DEF)"
  exit 1
}

# group centres and flops
set centres {}
dict for {group insts} $groups {
  set xs {}
  set ys {}
  set clocks {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
      continue
    }
    set clock {}
    set gated 0
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lassign [clock_of $clock_net] clock gated
    }
    if {$clock eq "" || $gated} {
      lappend failures "group $group: [$inst getName] is on no ungated clock"
    }
    lappend clocks $clock
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq "NULL" || ([$scd getFirstOutput] eq "NULL" && [llength [$scd getBTerms]] == 0)} {
      lappend failures "group $group: [$inst getName] is in no scan chain"
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $group $x $y]
  # numbered groups have two flops, and one on each clock in the stream band; an A1 part's flops are on core_clk
  if {[string is integer $group]} {
    set expected {core_clk core_clk}
    if {$y * $dbu < $band_top} {
      set expected {core_clk fab_clk}
    }
  } else {
    set expected [lrepeat [llength $clocks] core_clk]
  }
  if {[lsort $clocks] ne $expected} {
    lappend failures "group $group: flops on [join [lsort $clocks] {, }], not [join $expected {, }]"
  }
}

# spacing to the nearest neighbour
set widest 0.0
set widest_group {}
foreach centre $centres {
  lassign $centre group x y
  set nearest {}
  foreach other $centres {
    lassign $other other_group other_x other_y
    if {$other_group ne $group} {
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest ne "" && $nearest > $widest} {
    set widest $nearest
    set widest_group $group
  }
}

# reach: every other cell has a group within 150 um, about half the diagonal of a 200 um grid cell
set pitch 200.0
set reach 150.0
set farthest 0.0
set farthest_cell {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {__(fill|decap|tapvpwrvgnd|diode)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}

set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare report: %d groups, %.0f um2 of %.0f um2 cell area (%.2f %%)" [dict size $groups] $spare_area $cell_area $share]
puts [format "spare report: widest spacing to a neighbour %.1f um (group %s), farthest cell %.1f um from a group (%s)" \
  $widest $widest_group $farthest $farthest_cell]
if {[dict size $groups] > 1 && $widest > $pitch} {
  lappend failures [format "group %s is %.1f um from its nearest neighbour, over %.0f um" $widest_group $widest $pitch]
}
if {$farthest > $reach} {
  lappend failures [format "%s is %.1f um from the nearest group, over %.0f um" $farthest_cell $farthest $reach]
}
if {$share < 1.5 || $share > 2.5} {
  lappend failures [format "spares take %.2f %% of the cell area, outside 1.5 to 2.5 %%" $share]
}

# contents by type
set types {}
dict for {group insts} $groups {
  foreach inst $insts {
    dict incr types [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  }
}
puts "spare report: cells by type: [join [lmap {type count} [lsort -stride 2 $types] {list $type $count}] {, }]"

# A1 mapping: each cell of a part on the nearest free spare of its type, its own group first
# A part's place is the mean of the cells on its hook nets. Flops must be on an ungated core_clk leaf.
# A design that synthesizes A1's logic, as the 100 MHz grade does, sets SPARE_A1_MAP to 0 and gets no mapping.
set a1_map [expr {![info exists ::env(SPARE_A1_MAP)] || $::env(SPARE_A1_MAP)}]
set a1_parts {}
if {$a1_map} {
  set parts_file [expr {[info exists ::env(SPARE_A1_PARTS)] ? $::env(SPARE_A1_PARTS) :
    [file join [file dirname [info script]] .. eco a1 parts.tcl]}]
  source $parts_file
} else {
  puts "spare report: no A1 mapping, since the design holds A1's logic"
}
set map_limit 300.0
set taken {}
set map_lines {}

# the reserve cells of the A1 groups are wired by name in eco/a1/netlist.tcl, so no part is mapped on them
dict for {group insts} $groups {
  foreach inst $insts {
    if {[string match spare_*_reserve_* [$inst getName]]} {
      dict set taken [$inst getName] 1
    }
  }
}
# own group first, then the spare named for the cell, then the nearest
proc rank_before {rank other} {
  foreach a $rank b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}
proc spare_place {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
dict for {part entry} $a1_parts {
  set xs {}
  set ys {}
  foreach name [dict get $entry hooks] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "A1 part $part: no hook net $name"
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [spare_place [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set part_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set part_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "spare report: A1 part %s at (%.0f, %.0f) um" $part $part_x $part_y]
  foreach {cell type} [dict get $entry cells] {
    set best {}
    dict for {group insts} $groups {
      foreach inst $insts {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$type" || [dict exists $taken [$inst getName]]} {
          continue
        }
        if {[regexp {^sdf} $type]} {
          lassign [clock_of [[$inst findITerm CLK] getNet]] clock gated
          if {$clock ne "core_clk" || $gated} {
            continue
          }
        }
        lassign [spare_place $inst] x y
        set distance [expr {abs($x - $part_x) + abs($y - $part_y)}]
        set rank [list [expr {$group ne $part}] [expr {[$inst getName] ne "spare_${part}_$cell"}] $distance]
        if {$best eq "" || [rank_before $rank [lindex $best 0]]} {
          set best [list $rank $inst $distance]
        }
      }
    }
    if {$best eq ""} {
      lappend failures "A1 part $part: no spare $type left for $cell"
      continue
    }
    lassign $best rank inst distance
    dict set taken [$inst getName] 1
    lappend map_lines [format "%-7s %-10s %-9s %-26s %6.1f" $part $cell $type [$inst getName] $distance]
    if {$distance > $map_limit} {
      lappend failures [format "A1 part %s: %s on %s is %.0f um away, over %.0f um" $part $cell [$inst getName] \
        $distance $map_limit]
    }
  }
  # the revision bit takes a tie-high output
  if {$part eq "flags"} {
    set best {}
    dict for {group insts} $groups {
      foreach inst $insts {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          lassign [spare_place $inst] x y
          set distance [expr {abs($x - $part_x) + abs($y - $part_y)}]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
          }
        }
      }
    }
    lassign $best inst distance
    lappend map_lines [format "%-7s %-10s %-9s %-26s %6.1f" $part tie_high conb_1/HI [$inst getName] $distance]
  }
}
if {$a1_map} {
  puts "spare report: A1 mapping (part, cell, type, spare, Manhattan distance in um from the part's hooks)"
  foreach line $map_lines {
    puts "spare report:   $line"
  }
}
if {[info exists ::env(SPARE_MAP)]} {
  set out [open $::env(SPARE_MAP) w]
  puts $out [join $map_lines \n]
  close $out
}

foreach failure $failures {
  puts "spare report: $failure"
}
if {[llength $failures] > 0} {
  puts "spare report: FAIL"
  exit 1
}
puts "spare report: PASS"
