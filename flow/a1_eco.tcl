# revision A1: the change of eco/a1 built from A0's spares with metal and vias alone
read_db $::env(A1_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(A1_NETLIST)

# spare of each mapped cell, from the spare report
set spares {}
set map [open $::env(A1_MAP)]
while {[gets $map line] >= 0} {
  if {[llength $line] >= 4} {
    dict set spares [lindex $line 0].[lindex $line 1] [lindex $line 3]
  }
}
close $map

# a mapped cell, or a group's reserve cell by its own name
proc spare_of {name} {
  upvar spares spares block block
  if {[dict exists $spares $name]} {
    set spare [dict get $spares $name]
  } else {
    set spare spare_[string map {. _} $name]
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "A1: no spare $spare for $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "LO"} {
      return $iterm
    }
  }
  error "A1: [$inst getName] has no output"
}

# A reference @part.cell is the net that the edits give that cell's output, or the cell's own output net
# where they keep it (flops, and the tie-high output).
proc net_of {name} {
  upvar block block touched touched outputs outputs
  if {[string index $name 0] eq "@"} {
    set cell [string range $name 1 end]
    if {[dict exists $outputs $cell] && [dict get $outputs $cell] ne "-"} {
      return [net_of [dict get $outputs $cell]]
    }
    set iterm [output_of [uplevel 1 [list spare_of $cell]]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block a1_[string map {. _} $cell]]
      $iterm connect $net
    }
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  }
  dict set touched [$net getName] $net
  return $net
}

# tie nets and spares are kept from optimization; they are opened for the edits and closed again after
set kept {}
proc open_net {net} {
  upvar #0 kept kept
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set kept [$net getName] $net
  }
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The A0 nets that A1 only reads were buffered by the flow. A new load joins the net of the same
# polarity in that tree whose driver stands nearest to it, rather than the root, which may lie far away.
proc nearest_copy {net place} {
  set best [list $net [expr {1 << 40}]]
  set frontier [list $net 0]
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current inverted]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [$current getFirstOutput]
    if {!$inverted && $driver ne "NULL"} {
      lassign [centre [$driver getInst]] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < [lindex $best 1]} {
        set best [list $current $distance]
      }
    }
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|bufbuf|inv|bufinv)_[0-9]+$} [$master getName] -> clock kind]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet] [expr {$inverted ^ ($kind in {inv bufinv})}]
        }
      }
    }
  }
  return [lindex $best 0]
}

global_route -start_incremental

# cut nets: the A0 driver moves to a net of its own
set touched {}
foreach {name renamed} $a1_cuts {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "A1: no net $name to cut"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "A1: net $name has no driver"
  }
  open_net $net

  # A0's layout keeps a hook's driver from optimization, which also bars its reconnection here
  set driver_inst [$driver getInst]
  set driver_kept [$driver_inst isDoNotTouch]
  $driver_inst setDoNotTouch 0
  $driver disconnect
  $driver connect [net_of $renamed]
  $driver_inst setDoNotTouch $driver_kept
  dict set touched $name $net
}

# mapped cells: inputs off their tie net and onto the A1 nets, outputs onto theirs
set outputs {}
foreach edit $a1_edits {
  dict set outputs [lindex $edit 0].[lindex $edit 1] [lindex $edit 2]
}
set used {}
foreach edit $a1_edits {
  lassign $edit part cell output pins
  set inst [spare_of $part.$cell]
  dict set used [$inst getName] 1
  if {$output ne "-"} {
    set iterm [output_of $inst]
    set net [net_of $output]
    open_net $net
    if {[$net getFirstOutput] ne "NULL" && [$net getFirstOutput] ne $iterm} {
      error "A1: $output already has a driver, [[[$net getFirstOutput] getInst] getName]"
    }
    $iterm connect $net
  }
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "A1: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      open_net $old
    }
    $iterm disconnect
    set net [net_of $name]
    if {$name in $a1_reads} {
      set net [nearest_copy $net [centre $inst]]
      dict set touched [$net getName] $net
    }
    $iterm connect $net
  }
}

dict for {name net} $kept {
  $net setDoNotTouch 1
}
dict for {name net} $touched {
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0} {
    error "A1: net $name has loads and no driver"
  }
}

# the wires of every touched net are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "A1: [dict size $used] spares used, [expr {[llength $a1_cuts] / 2}] nets cut, $rerouted nets routed again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(A1_REPORTS)/a1_route_drc.rpt -verbose 1 -droute_end_iter 64

check_antennas -report_file $::env(A1_REPORTS)/a1_antennas.rpt
write_db $::env(A1_ODB)

set out [open $::env(A1_USED) w]
foreach edit $a1_edits {
  lassign $edit part cell
  set inst [spare_of $part.$cell]
  puts $out "[$inst getName] [[$inst getMaster] getName] $part.$cell"
}
close $out
