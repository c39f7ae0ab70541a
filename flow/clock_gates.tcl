set block [ord::get_db_block]

# macro port clock gates beside their pins
# A clock gate whose output drives one macro clock pin is fixed at the free row site nearest that pin
# before global placement, so that the gated net stays a short wire and the placer works round the gate.
set ::blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {box x width} {
  foreach other $::blocked {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
      return 0
    }
  }
  return 1
}

set fixed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__sdlclkp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]

    # rows by distance from the pin, then sites outward from the nearest one
    set candidates {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      lappend candidates [list [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}] $row $x]
    }
    set placed 0
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 9] {
      lassign $candidate distance row x
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      for {set step 0} {$step < 200 && !$placed} {incr step} {
        foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
          set try [expr {$x + $offset}]
          if {$try >= [$box xMin] && $try + $width <= [$box xMax] && [free_at $box $try $width]} {
            $gate setOrient [$row getOrient]
            $gate setLocation $try [$box yMin]
            $gate setPlacementStatus FIRM
            lappend ::blocked [list $try [$box yMin] [expr {$try + $width}] [$box yMax]]
            set placed 1
            break
          }
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "clock gates: no free site near [$inst getName]/[[$iterm getMTerm] getName]"
    }
    incr fixed
  }
}
utl::report "macro clock gates fixed beside their pins: $fixed"
