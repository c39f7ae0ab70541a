set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

read_db $::env(STRAP_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# room above a pin for one met4 jog on the nearest met3 track, with spacing to the strap end
set strap_layer [$tech findLayer met4]
set track_layer [$tech findLayer met3]
set width [$strap_layer getWidth]
set spacing [$strap_layer getSpacing]
set clearance [expr {[$track_layer getPitch] + $width / 2 + $spacing}]
puts [format "clearance %.3f um above a pin, %.3f um beside it" [microns $clearance] [microns $spacing]]

# supply shapes on the strap layer
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# signal pins on the top edge of every macro against the strap ends above them
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $strap_layer} { continue }
        set pin [odb::Rect]
        $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $pin
        if {[$pin yMax] != $top} { continue }
        incr pins
        foreach strap $straps {
          lassign $strap name x0 y0 x1 y1
          if {$x0 >= [$pin xMax] + $spacing || $x1 <= [$pin xMin] - $spacing} { continue }
          if {$y1 <= $top || $y0 >= $top + $clearance} { continue }
          judge strap_end 0 [format "%s %s: %s strap at x %.3f-%.3f ends %.3f um above the pin at x %.3f-%.3f" \
            [$inst getName] [[$iterm getMTerm] getName] $name [microns $x0] [microns $x1] [microns [expr {$y0 - $top}]] \
            [microns [$pin xMin]] [microns [$pin xMax]]]
        }
      }
    }
  }
}

if {$pins == 0 || [llength $straps] == 0} {
  puts "FAIL strap_end: found [llength $straps] supply shapes on met4 and $pins connected pins on macro top edges"
  exit 1
}
if {$failed == 0} {
  judge strap_end 1 "no strap ends within [format %.3f [microns $clearance]] um above any of $pins connected top-edge pins"
}
puts "strap check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
