# Nets that run along the port band under the data row's macros, against the band's horizontal tracks, on
# a globally routed database. At each cut, every 10 um from the west edge of the first macro of the row to
# the east edge of the last, a net counts once when one of its route guides on met1 or met3 spans the cut
# inside the band. Tracks are the met1 and met3 tracks over the band's height, less the global router's
# adjustment on each layer. A database without route guides fails.
read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the lowest macro row
set bottom {}
set row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set y [[$inst getBBox] yMin]
  if {$bottom eq {} || $y < $bottom} {
    set bottom $y
    set row [list $inst]
  } elseif {$y == $bottom} {
    lappend row $inst
  }
}
if {$row eq {}} {
  error "port band: no macro row"
}
set west [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] xMax}]]
set band_low [$core yMin]
set band_high $bottom

# tracks over the band
set capacity 0.0
set raw 0
foreach {layer_name adjustment} [list met1 $::env(MET1_ADJUSTMENT) met3 $::env(MET3_ADJUSTMENT)] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set count [expr {int(($band_high - $band_low) / [$layer getPitchY])}]
  incr raw $count
  set capacity [expr {$capacity + $count * (1.0 - $adjustment)}]
}

# guides on the horizontal layers inside the band
set spans {}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    incr guided
  }
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    if {$layer ni {met1 met3}} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMin] >= $band_high || [$box yMax] <= $band_low} {
      continue
    }
    lappend spans [list [$net getName] [$box xMin] [$box xMax]]
  }
}
if {$guided == 0} {
  error "port band: the database holds no route guides; run it on a globally routed database"
}

set step [expr {10 * $dbu}]
set worst 0
set worst_x 0
set over 0
for {set cut [expr {$west + $step / 2}]} {$cut < $east} {incr cut $step} {
  set nets [dict create]
  foreach span $spans {
    lassign $span name left right
    if {$left < $cut && $right > $cut} {
      dict set nets $name 1
    }
  }
  set count [dict size $nets]
  if {$count > $worst} {
    set worst $count
    set worst_x $cut
  }
  if {$count > $capacity} {
    incr over
  }
}
puts [format "band height %.2f um, x %.2f to %.2f um: %d met1 and met3 tracks, %.0f after adjustment" \
  [expr {double($band_high - $band_low) / $dbu}] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
  $raw $capacity]
puts [format "band worst cut at x %.2f um: %d nets, %.0f%% of the adjusted tracks" [expr {double($worst_x) / $dbu}] \
  $worst [expr {100.0 * $worst / $capacity}]]
if {$over > 0} {
  puts "FAIL port band: $over cuts carry more nets than the band's adjusted tracks"
  exit 1
}
puts "PASS port band: every cut within the band's adjusted tracks"
