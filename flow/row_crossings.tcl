# Nets that cross each macro row against the vertical tracks of the row's gaps, on a placed database.
# A net crosses a row when it has a pin below the row and one above it; the row's own macro pins that
# connect to a net are counted too, since each leaves the row through a gap. Tracks are the met2 and met4
# tracks over the gaps between macros and at the row ends, less the global router's adjustment and the
# met4 straps that run through the gaps.
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $rows] != 2} {
  error "row crossings: [dict size $rows] macro rows, two expected"
}

# the y of each terminal of a net: a port's pin, an instance pin's box where it has one, else its cell's centre
proc terminal_ys {net} {
  set ys {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set found [$iterm getAvgXY]
      if {[lindex $found 0]} {
        lappend ys [lindex $found 2]
        continue
      }
    }
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $ys
}

proc tracks {layer_name left right} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitchX]
  expr {int(($right - $left) / $pitch)}
}

set adjustments [dict create met2 $::env(MET2_ADJUSTMENT) met4 $::env(MET4_ADJUSTMENT)]
set over 0
dict for {bottom row} $rows {
  set top [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set master [[[lindex $row 0] getMaster] getName]
  # gaps
  set edges [list [$core xMin]]
  foreach inst $row {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [list $left $right]
  }
  # straps on met4 that run through a gap over the whole row
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4" || [$wire getDY] <= [$wire getDX]} {
          continue
        }
        if {[$wire yMin] > $bottom || [$wire yMax] < $top} {
          continue
        }
        foreach gap $gaps {
          lassign $gap left right
          if {[$wire xMin] >= $left && [$wire xMax] <= $right} {
            incr straps
          }
        }
      }
    }
  }
  set capacity 0.0
  set raw 0
  foreach gap $gaps {
    lassign $gap left right
    foreach layer {met2 met4} {
      set count [tracks $layer $left $right]
      incr raw $count
      set capacity [expr {$capacity + $count * (1.0 - [dict get $adjustments $layer])}]
    }
  }
  # a 1.6 um strap takes two met4 tracks
  set capacity [expr {$capacity - 2 * $straps * (1.0 - [dict get $adjustments met4])}]
  # nets across the row, and the row's own macro pins
  set crossing 0
  set macro_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ys [terminal_ys $net]
    if {[llength $ys] < 2} {
      continue
    }
    if {[tcl::mathfunc::min {*}$ys] < $bottom && [tcl::mathfunc::max {*}$ys] > $top} {
      incr crossing
    }
  }
  # macro pins by the face they lie nearest; only those on the west and east faces leave through a gap
  set faces [dict create north 0 south 0 west 0 east 0]
  foreach inst $row {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "row crossings: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set distances [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
      set face [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr faces $face
    }
  }
  set macro_pins [expr {[dict get $faces west] + [dict get $faces east]}]
  set widths [lmap gap $gaps {format %.2f [expr {double([lindex $gap 1] - [lindex $gap 0]) / $dbu}]}]
  puts [format "row %s from %.2f to %.2f um: macro pins by face %s" $master [expr {double($bottom) / $dbu}] \
    [expr {double($top) / $dbu}] $faces]
  puts [format "row %s from %.2f to %.2f um: gaps %s um, %d nets cross, %d macro pins on the west and east faces, %d met2 and met4 tracks, %d met4 straps, %.0f tracks after adjustment, demand %.0f%%" \
    $master [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $widths $crossing $macro_pins $raw $straps \
    $capacity [expr {100.0 * ($crossing + $macro_pins) / $capacity}]]
  if {$crossing + $macro_pins > $capacity} {
    puts [format "FAIL row from %.2f um: %d nets and side pins against %.0f tracks" [expr {double($bottom) / $dbu}] \
      [expr {$crossing + $macro_pins}] $capacity]
    incr over
  }
}
if {$over > 0} {
  exit 1
}
