set block [ord::get_db_block]

proc is_flop {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}

# buffers and inverters of every kind: one signal input, one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# flops that drive a macro's inputs or take its outputs on one port, through logic alone
proc port_partners {inst port} {
  set partners {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^[a-z]+([0-9])(\[[0-9]+\])?$} $name -> index] && $index == $port && ![string match clk* $name]
        && [$iterm getNet] ne "NULL"} {
      lappend frontier [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
    }
  }
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net way
      if {[dict exists $seen [$net getName],$way]} {
        continue
      }
      dict set seen [$net getName],$way 1
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [[$other getMaster] isBlock]} {
          continue
        }
        if {$way eq "in" && [$iterm isOutputSignal]} {
          if {[is_flop $other]} {
            dict set partners [$other getName] 1
          } else {
            foreach input [$other getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [list [$input getNet] in]
              }
            }
          }
        } elseif {$way eq "out" && [$iterm isInputSignal]} {
          if {[is_flop $other]} {
            dict set partners [$other getName] 1
          } else {
            foreach output [$other getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] out]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  dict keys $partners
}

# leaves of the ungated part of a clock tree: nets that drive flop clock pins
proc free_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop $inst]} {
        incr flops [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      } elseif {[is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# spare flops back to their own size and out of reach of repair
# They are left free until the tree is built, because the tree builder stops at a dont_touch sink.
set restored 0
foreach inst [$block getInsts] {
  if {[dict exists $::spare_flops [$inst getName]]} {
    set master [dict get $::spare_flops [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
    $inst setDoNotTouch 1
  }
}
utl::report "spare flops kept from repair: [dict size $::spare_flops], $restored resized back"

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
estimate_parasitics -placement

# macro clock pins onto the register tree
# Each pin joins one of the leaf nets nearest to it, the one that brings its clock closest to the mean
# arrival at the registers that exchange data with the macro.
set leaves [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaves $root_name]} {
    set records {}
    foreach net [free_leaves [$block findNet $root_name]] {
      lappend records [list $net [centre [[$net getFirstOutput] getInst]]]
    }
    dict set leaves $root_name $records
  }
}

set candidates 4
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name macro_name macro_pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [centre $iterm] pin_x pin_y

  # a gated pin is judged at the macro, behind its gate
  set gated [expr {$macro_name ne ""}]
  if {!$gated} {
    set macro_name $inst_name
    set macro_pin $pin_name
  }

  set target {}
  foreach partner [port_partners [$block findInst $macro_name] [string index $macro_pin end]] {
    set arrival [clock_arrival $partner/CLK $root_name slow]
    if {$arrival ne ""} {
      lappend target $arrival
    }
  }
  set target [expr {[llength $target] ? [tcl::mathop::+ {*}$target] / [llength $target] : ""}]

  set nearest {}
  foreach record [dict get $leaves $root_name] {
    lassign $record net place
    lappend nearest [list [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}] $net]
  }
  set nearest [lrange [lsort -integer -index 0 $nearest] 0 $candidates-1]

  # A gate delays its pin by about a leaf buffer, so the nets that feed the nearest leaves' drivers are
  # candidates too.
  if {$gated} {
    foreach candidate $nearest {
      set driver [[lindex $candidate 1] getFirstOutput]
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] ne $root_name} {
          lassign [centre [[[$input getNet] getFirstOutput] getInst]] x y
          lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$input getNet]]
        }
      }
    }
  }
  set best {}
  foreach candidate $nearest {
    lassign $candidate distance net
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_name/$macro_pin $root_name slow]
    set error [expr {$target eq "" ? $distance : abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $distance $arrival]
    }
    $iterm disconnect
  }
  lassign $best error net distance arrival

  # A pin far from every leaf would load its leaf with a long wire, so it gets a copy of the leaf's
  # driver beside that driver, on the same parent net, where the flow sets MACRO_CLOCK_SIBLING_DISTANCE.
  if {[info exists ::env(MACRO_CLOCK_SIBLING_DISTANCE)] && $distance > $::env(MACRO_CLOCK_SIBLING_DISTANCE) * $dbu} {
    set driver [[$net getFirstOutput] getInst]
    set input [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set name [string map {. _} $inst_name]_$pin_name
    set sibling [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$name]
    $sibling setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$sibling getFirstOutput] connect $net
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_name/$macro_pin $root_name slow]
  } else {
    $iterm connect $net
  }
  utl::report [format "%s/%s on %s, %.0f um away, at %.3f ns against %s ns (slow)" $inst_name $pin_name \
    [$net getName] [expr {double($distance) / $dbu}] $arrival \
    [expr {$target eq "" ? "no partner" : [format %.3f $target]}]]
}
estimate_parasitics -placement

# mean clock arrival at the flops of one clock
proc flop_mean {clock scene} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {__s?e?df} [get_property [get_property $pin instance] ref_name]]} {
      set arrival [clock_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# fab_clk as late as core_clk
# In shift mode one tester clock drives both ports and the paths between the domains are timed as
# synchronous, so the shorter fab_clk tree gets buffers at its root until its mean arrival meets
# core_clk's.
set core_mean [flop_mean core_clk slow]
set fab_port [$block findBTerm fab_clk]
set box [[lindex [$fab_port getBPins] 0] getBBox]
set fab_place [list [expr {double([$core xMin]) / $dbu + 10}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
set fab_mean [flop_mean fab_clk slow]
set delays 0
while {$fab_mean < $core_mean - 0.1 && $delays < 40} {
  insert_buffer -net [[$fab_port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -buffer_name fab_clk_delay_$delays -net_name fab_clk_delayed_$delays -location $fab_place
  estimate_parasitics -placement
  set fab_mean [flop_mean fab_clk slow]
  incr delays
}
utl::report [format "fab_clk: %d delay buffers at the root, mean arrival %.3f ns against core_clk's %.3f ns (slow)" \
  $delays $fab_mean $core_mean]

# slew of the scan nets, then setup and hold at both corners, then legal places for the new cells
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
