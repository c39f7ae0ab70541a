# the clock plan's branches to one mean arrival, then the design's own repair

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]/CLK
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

proc branch_mean {pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# branches: the band's tree, and the tree behind each gate, headed by the net that a delay buffer would go on
set branches [dict create band [dict get $::clock_plan band]]
foreach net [dict get $::clock_plan gated] {
  dict set branches $net $net
}
set flops [dict create]
set means [dict create]
dict for {branch net} $branches {
  dict set flops $branch [branch_flops [$block findNet $net]]
  dict set means $branch [branch_mean [dict get $flops $branch]]
}
utl::report "clock plan: branch means [lmap {branch mean} $means {format %s=%.3f $branch $mean}] ns (slow)"

# delay buffers at the head of each branch until it lies within 0.1 ns of the latest
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delays 0
dict for {branch net} $branches {
  set count 0
  while {$latest - [dict get $means $branch] > 0.1 && $count < 12} {
    set head [$block findNet $net]
    set box [[[$head getFirstOutput] getInst] getBBox]
        set buffer [insert_buffer -net [$head getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -buffer_name core_clk_delay_$delays -net_name core_clk_delayed_$delays \
      -location [list [micron [$box xMax]] [micron [$box yMin]]]]
    set net [[[$block findInst [get_name $buffer]] getFirstOutput] getNet]
    set net [$net getName]
    estimate_parasitics -placement
    dict set means $branch [branch_mean [dict get $flops $branch]]
    incr count
    incr delays
  }
}
utl::report "clock plan: $delays delay buffers, branch means [lmap {branch mean} $means {format %s=%.3f $branch $mean}] ns (slow)"
detailed_placement

source [file join [file dirname [info script]] cts_repair.tcl]
