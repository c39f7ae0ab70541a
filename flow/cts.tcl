source [file join [file dirname [info script]] padding.tcl]

# macro clock pins off the tree
# The tree builder would give the seven macros a branch of their own, balanced against nothing, so their
# clock pins are taken off here and hung on the register tree after it is built (flow/cts_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_gates {}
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
    if {$driver ne "NULL" && [string match *__sdlclkp* [[[$driver getInst] getMaster] getName]]} {
      lappend ::macro_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [[$driver getInst] getName]]
    } else {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::report "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# gated macro clock pins off the tree
# A gate that drives one macro clock pin stands beside it (flow/clock_gates.tcl). Its clock input is hung
# on the register tree after it is built, like an ungated pin, so that the pin's arrival can be matched to
# the registers of its port.
foreach entry $::macro_clock_gates {
  lassign $entry macro_name pin_name gate_name
  set clock_iterm [[$block findInst $gate_name] findITerm CLK]
  lappend ::macro_clock_pins [list $gate_name CLK [[$clock_iterm getNet] getName] $macro_name $pin_name]
  $clock_iterm disconnect
}
utl::report "macro clock gates off the tree: [llength $::macro_clock_gates]"

# other clock gates at the centre of their flops
# Where the flow sets CLOCK_GATES_AT_CENTRE, a gate that drives flops is moved to the row site nearest
# their centre, so that the tree below it starts there.
if {[info exists ::env(CLOCK_GATES_AT_CENTRE)] && $::env(CLOCK_GATES_AT_CENTRE)} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match *__sdlclkp* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$gate getMaster] getWidth]
    set best {}
    foreach row $rows {
      set x [expr {min(max($centre_x - $width / 2, [$row xMin]), [$row xMax] - $width)}]
      set y [$row yMin]
      set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    $gate setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  utl::report "clock gates at the centre of their flops: $moved"
}

# spare gates and their ties stay where they were placed
# The legalizer would nudge them to make room for tree and repair cells. Spare flops stay movable and
# free for now, since they are sinks of the tree, and their size is noted for flow/cts_repair.tcl.
set locked 0
set ::spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
    incr locked
  } elseif {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
    dict set ::spare_flops [$inst getName] [[$inst getMaster] getName]
  }
}
utl::report "spare cells held in place: $locked, spare flops: [dict size $::spare_flops]"
