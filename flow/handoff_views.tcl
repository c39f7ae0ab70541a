read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# physical-only masters
# Fill cells hold no devices, so only they stay out of the netlist with power pins. Taps are kept there
# for LVS at the top. Diodes stay in both netlists, because the SPEF holds their pins.
set physical_only {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
    if {$signals == 0 || [regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|WELLTAP)|ENDCAP)} $type]} {
      lappend physical_only [$master getName]
    }
  }
}

# netlists
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_PG_NETLIST)

# placed pins, along each edge from the south-west corner
set die [$block getDieArea]
set microns [$block getDefUnits]
set edge_rank {south 0 west 1 north 2 east 3}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge ""
      foreach {side gap} [list south [expr {[$box yMin] - [$die yMin]}] west [expr {[$box xMin] - [$die xMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] east [expr {[$die xMax] - [$box xMax]}]] {
        if {$gap == 0} {
          set edge $side
          break
        }
      }
      if {$edge eq ""} {
        error "pin [$bterm getName] lies off the die edge"
      }
      set along [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $microns}]
      }]
      lappend rows [list [dict get $edge_rank $edge] $along $edge [$bterm getName] \
        [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] {*}$bounds]
    }
  }
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set out [open $::env(HANDOFF_PINS) w]
puts $out [format "%-6s %-20s %-6s %-5s %10s %10s %10s %10s" edge pin dir layer x_min y_min x_max y_max]
foreach row $rows {
  lassign $row rank along edge name direction layer x_min y_min x_max y_max
  puts $out [format "%-6s %-20s %-6s %-5s %10s %10s %10s %10s" $edge $name $direction $layer $x_min $y_min $x_max $y_max]
}
close $out
puts "pins: [llength $rows] shapes, die [expr {[$die dx] / double($microns)}] x [expr {[$die dy] / double($microns)}] um"

# spares used and left
# A spare is used once any of its data inputs is driven by other than a tie cell, which only a metal ECO
# does.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]} {
      return 1
    }
  }
  return 0
}
# the A1 function of each used spare, where the revision has one
set functions {}
if {[info exists ::env(HANDOFF_SPARE_FUNCTIONS)] && $::env(HANDOFF_SPARE_FUNCTIONS) ne ""} {
  set channel [open $::env(HANDOFF_SPARE_FUNCTIONS)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 3} {
      dict set functions [lindex $line 0] [lindex $line 2]
    }
  }
  close $channel
}

set out [open [file join [file dirname $::env(HANDOFF_PINS)] maizuru_dsp_spares.txt] w]
puts $out [format "%-24s %-28s %10s %10s %-5s %s" instance cell x y state function]
set used 0
set left 0
set types {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set state left
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
        && [[$iterm getMTerm] getName] ni {CLK SCD SCE} && ![tied [$iterm getNet]]} {
      set state used
    }
  }
  set function [expr {[dict exists $functions [$inst getName]] ? [dict get $functions [$inst getName]] : ""}]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [[$inst findITerm HI] getNet] ne "NULL"} {
    set state used
    set function "tie-high output"
  }
  incr [expr {$state eq "used" ? "used" : "left"}]
  set type [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  dict incr types "$type $state"
  lassign [$inst getLocation] x y
  puts $out [format "%-24s %-28s %10.2f %10.2f %-5s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}] $state $function]
}
puts $out ""
puts $out [format "%-12s %6s %6s" type used left]
foreach type [lsort -unique [lmap key [dict keys $types] {lindex $key 0}]] {
  set count_used [expr {[dict exists $types "$type used"] ? [dict get $types "$type used"] : 0}]
  set count_left [expr {[dict exists $types "$type left"] ? [dict get $types "$type left"] : 0}]
  puts $out [format "%-12s %6d %6d" $type $count_used $count_left]
}
close $out
puts "spares: $used used, $left left"

# abstract
# met5 holds only the grid's straps, which are the VDD and VSS pins. Their shapes are taken out of this
# session before the abstract is written, so that met5 gets pins but no blockage and stays open to the
# chip's routing between the straps. The database on disk is not changed.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [expr {[$box isVia] ? [lmap shape [$box getViaBoxes] {$shape getTechLayer}] : [$box getTechLayer]}]
      if {$met5 in $layers} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
