set corners {slow fast}
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.25}]
set max_macro_offset [expr {[info exists ::env(CLOCK_MAX_MACRO_OFFSET)] ? $::env(CLOCK_MAX_MACRO_OFFSET) : 0.25}]

# Where CLOCK_PENDING names a file and CLOCK_PENDING_ROW one of its rows, that row states core_clk's mean
# insertion at the slow corner ("at N ns on average at the slow corner"), and a later layout may not exceed
# it. A missing row or figure fails the report.
set pending_limit ""
if {[info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
  set channel [open $::env(CLOCK_PENDING)]
  set rows [lsearch -all -inline -regexp [split [read $channel] "\n"] "^$::env(CLOCK_PENDING_ROW)\\s"]
  close $channel
  if {[llength $rows] != 1 || ![regexp {at ([0-9]+\.[0-9]+) ns on average at the slow corner} [lindex $rows 0] -> pending_limit]} {
    puts "FAIL no mean insertion stated in row $::env(CLOCK_PENDING_ROW) of $::env(CLOCK_PENDING)"
    exit 1
  }
}

# design and libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CLOCK_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc is_flop {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {__s?dlclkp_} [[$inst getMaster] getName]
}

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

# arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - -}
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  list $count $min [expr {[tcl::mathop::+ {*}$values] / $count}] $max [expr {$max - $min}]
}

# clock networks from the ports: sinks, the kind of cell that drives each, and the tree cells
set failures {}
set networks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set root [[$block findBTerm $port] getNet]
  set sinks {}
  set tree_cells 0
  set nets [list $root ungated]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net branch]
    set driver [$net getFirstOutput]
    set driver_kind [expr {$driver eq "NULL" ? "port" : ([is_repeater [$driver getInst]] ? "tree" : "gate")}]
    # a gate beside a macro clock pin that it alone drives is the planned end of that branch
    set inputs [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$driver_kind eq "gate" && $inputs == 1} {
      set driver_kind "own gate"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list [$inst getName]/$pin_name macro $driver_kind]
      } elseif {[is_flop $inst] && $pin_name eq "CLK"} {
        lappend sinks [list [$inst getName]/$pin_name $branch $driver_kind]
      } elseif {[is_clock_gate $inst] && $pin_name eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet] gated
      } elseif {[is_repeater $inst]} {
        incr tree_cells
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output $branch
        }
      }
    }
  }
  set untreed [lmap sink $sinks {expr {[lindex $sink 2] eq "tree" || ([lindex $sink 1] eq "macro" && [lindex $sink 2] eq "own gate") ? [continue] : [lindex $sink 0]}}]
  if {[llength $untreed] > 0} {
    lappend failures "$name: [llength $untreed] of [llength $sinks] sinks hang on a port or clock gate without a tree, such as [lindex $untreed 0]"
  }
  lappend networks $name $sinks $tree_cells
}

# parasitics of the routed wires, each corner with its own extraction rules
source $::env(CLOCK_RC_TCL)
foreach corner $corners {
  set spef [file join $::env(CLOCK_WORK) clock_report_$corner.spef]
  if {[catch {extract_parasitics -ext_model_file $::env(CLOCK_[string toupper $corner]_RULES)} message]} {
    lappend failures "no extraction at $corner, so nothing is measured: $message"
    break
  }
  write_spef $spef
  read_spef -corner $corner $spef
}
if {[lsearch -glob $failures "no extraction*"] >= 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# insertion delay and skew for each clock and corner
set means {}
puts [format "%-9s %-6s %-12s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
foreach {name sinks tree_cells} $networks {
  foreach corner $corners {
    set arrivals {ungated {} gated {} macro {}}
    foreach sink $sinks {
      lassign $sink pin kind
      set arrival [clock_arrival [get_pins $pin] $name $corner]
      if {$arrival ne ""} {
        dict lappend arrivals $kind $arrival
      }
    }
    set flops [concat [dict get $arrivals ungated] [dict get $arrivals gated]]
    foreach {label values} [list "free flops" [dict get $arrivals ungated] "gated flops" [dict get $arrivals gated] \
        "all flops" $flops "macro pins" [dict get $arrivals macro]] {
      if {[llength $values] == 0} {
        continue
      }
      lassign [stats $values] count min mean max spread
      puts [format "%-9s %-6s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $label $count $min $mean $max $spread]
    }

    lassign [stats $flops] count min mean max spread
    dict lappend means $corner $name $mean
    if {$pending_limit ne "" && $name eq "core_clk" && $corner eq "slow"} {
      set stated [format %.3f $mean]
      puts [format "%-9s %-6s mean %s ns against %s ns stated in row %s" $name $corner $stated $pending_limit \
        $::env(CLOCK_PENDING_ROW)]
      if {$stated > $pending_limit} {
        lappend failures [format "%s at %s: mean insertion %s ns, over the %s ns that row %s states" $name $corner \
          $stated $pending_limit $::env(CLOCK_PENDING_ROW)]
      }
    }
    if {$count > 0 && $spread > $max_skew} {
      lappend failures [format "%s at %s: flop arrivals spread over %.3f ns, over %.3f" $name $corner $spread $max_skew]
    }
    foreach value [dict get $arrivals macro] {
      if {abs($value - $mean) > $max_macro_offset} {
        lappend failures [format "%s at %s: a macro clock pin at %.3f ns, %.3f from the flops' mean" $name $corner \
          $value [expr {$value - $mean}]]
      }
    }
  }
  puts [format "%-9s tree cells %d" $name $tree_cells]
}

# Shift mode drives every clock port from one tester clock, so the trees must also agree with each other.
dict for {corner values} $means {
  set apart [expr {[tcl::mathfunc::max {*}[dict values $values]] - [tcl::mathfunc::min {*}[dict values $values]]}]
  puts [format "%-9s %-6s means %s, %.3f ns apart" all $corner [join [lmap {name mean} $values {format "%s %.3f" $name $mean}] ", "] $apart]
  if {$apart > $max_skew} {
    lappend failures [format "clock means at %s lie %.3f ns apart, over %.3f" $corner $apart $max_skew]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS every clock has a tree, flops and clock means within $max_skew ns, macro pins within $max_macro_offset ns of the flops"
