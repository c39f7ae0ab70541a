# spares first, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snake {records strips} {
  set records [lsort -integer -decreasing -index 2 $records]
  set count [llength $records]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $records [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    if {$strip % 2} {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    }
  }
  return $order
}

# strips as tall as a run of this many records is long
proc strip_count {records group} {
  set xs [lmap record $records {lindex $record 1}]
  set ys [lmap record $records {lindex $record 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  expr {max(1, round(sqrt(double([llength $records]) * $height / $width / $group)))}
}

proc is_first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  expr {[string match *stage1_q* [$inst getName]] || ($q ne "NULL" && [string match *stage1_q* [$q getName]])}
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [$inst getBlock] [$inst getName]_q]
  }
  $q getNet
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driving 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
}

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

# scan flops by clock, north first
set flops {core_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [lindex [clock_of [[$inst findITerm CLK] getNet]] 0]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked by neither core_clk nor fab_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set order {}
foreach clock {core_clk fab_clk} {
  foreach record [lsort -integer -decreasing -index 2 [dict get $flops $clock]] {
    lappend order [list $clock {*}$record]
  }
}

# four chains within one flop of each other, core_clk flops ahead of fab_clk flops
set chains 4
set total [llength $order]
set start 0
puts "scan stitch: $total flops in $chains chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set lockup -
  set wire 0
  set segments {core_clk {} fab_clk {}}
  foreach member $members {
    dict lappend segments [lindex $member 0] [lrange $member 1 end]
  }
  foreach clock {core_clk fab_clk} {
    set segment [dict get $segments $clock]
    if {[llength $segment] == 0} {
      continue
    }
    set strips [strip_count $segment 1]
    set segment [snake $segment [expr {max(2, $strips + $strips % 2)}]]

    # no segment ends on a synchronizer's first stage
    set last [llength $segment]
    while {$last > 0 && [is_first_stage [lindex $segment $last-1 0]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $segment]} {
      set segment [linsert [lreplace $segment $last-1 $last-1] end [lindex $segment $last-1]]
    }

    # lockup latch, open while core_clk is low
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y
      set lockup scan_lockup_$chain
      set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] $lockup]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${lockup}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation $previous_x $previous_y
      $latch setPlacementStatus PLACED
    }

    foreach record $segment {
      lassign $record inst x y
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [q_net $inst]
      if {$previous ne ""} {
        set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      }
      set previous $record
    }
  }

  # the chain end drives scan_out in place of the tie
  # An AND with scan_en keeps the port low outside shift, as the interface specifies, so that it has no
  # path in functional mode.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  # A buffer then drives the port, as every switching port needs one.
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  $gate setLocation [lindex $previous 1] [lindex $previous 2]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  set out [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm X] connect $out
  $port connect $out
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + 5 * [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED

  puts [format "  chain %d: %5d flops (core_clk %d, fab_clk %d), lockup %s, %s to %s, %.0f um" $chain $length \
    [llength [dict get $segments core_clk]] [llength [dict get $segments fab_clk]] \
    $lockup [[$block findBTerm "scan_in\[$chain\]"] getName] [$port getName] [expr {double($wire) / $dbu}]]
}

# scan_en buffer tree, built anew from the loads up in groups of at most 20. Buffers and inverter
# pairs that the placer may have put on the net go first.
set root [[$block findBTerm scan_en] getNet]
set nets [list $root 0]
set loads {}
set removed 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(bufinv|bufbuf|invlp|buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output [expr {$inverted ^ ($kind ni {buf bufbuf})}]
      }
      odb::dbInst_destroy $inst
      incr removed
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] ([[$inst getMaster] getName]) takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $root} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}

set fanout 20
set level 0
set buffers 0
while {[llength $loads] > 1} {
  set records {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend records [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set records [snake $records [strip_count $records $fanout]]
  set inputs {}
  for {set first 0} {$first < [llength $records]} {incr first $fanout} {
    set group [lrange $records $first [expr {$first + $fanout - 1}]]
    set name ${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_en_buf_$name]
    set branch [odb::dbNet_create $block scan_en_$name]
    foreach record $group {
      set iterm [lindex $record 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $root
    set xs [lmap record $group {lindex $record 1}]
    set ys [lmap record $group {lindex $record 2}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  incr buffers [llength $inputs]
  set loads $inputs
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels, $removed earlier buffers removed"

# a buffer beside each input pin, after the chains have taken their scan_in ports
source [file join [file dirname [info script]] port_buffers.tcl]

# spares, lockup latches, scan_en buffers and port buffers are new instances with floating supply pins
global_connect

# the lockup latches exist only now, so the constraints that bound them are read again
read_sdc $::env(CONSTRAINTS_SDC)
