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

# settings of the flow
set settings [dict create]
# CHECK_CONFIG lists the level's configuration files in the order the flow reads them, later ones winning
foreach config_file $::env(CHECK_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*([^$]*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow's configuration has no $name"
  }
  dict get $settings $name
}

# design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
  read_db $::env(CHECK_DESIGN)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
}
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# utilization at start, from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set unknown {}
set netlist [open $::env(CHECK_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $netlist
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {[llength $unknown] == 0 && $cell_area > 0
    && abs($utilization - [setting TARGET_UTILIZATION]) <= [setting UTILIZATION_TOLERANCE]}] \
  [format "%.2f%% at start, target %s +- %s (cells %.0f um2, macros %.0f um2, core %.0f um2)%s" $utilization \
    [setting TARGET_UTILIZATION] [setting UTILIZATION_TOLERANCE] $cell_area $macro_area $core_area \
    [expr {[llength $unknown] ? ", unknown cells [lsort -unique $unknown]" : ""}]]
# aspect ratio of the core, where the level sets one
if {[dict exists $settings ASPECT_RATIO]} {
  set aspect [expr {[microns [$core dx]] / [microns [$core dy]]}]
  judge aspect_ratio [expr {abs($aspect - [setting ASPECT_RATIO]) <= [setting ASPECT_TOLERANCE]}] \
    [format "core %.2f by %.2f um, %.4f:1, target %s:1 +- %s" [microns [$core dx]] [microns [$core dy]] $aspect \
      [setting ASPECT_RATIO] [setting ASPECT_TOLERANCE]]
} else {
  puts "NOTE aspect_ratio: the flow's configuration sets none; the outline is the frozen one"
}
judge macro_area [expr {abs($macro_area - [setting MACRO_AREA]) < 1.0}] \
  [format "%.0f um2 in the netlist, %s planned" $macro_area [setting MACRO_AREA]]

# macro rows
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set grid [$tech getManufacturingGrid]
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
# a row's channel is MACRO_CHANNEL unless the configuration names one for the row
proc row_channel {instance} {
  global settings
  set name [expr {[string match u_imem.* $instance] ? "INSTRUCTION_CHANNEL" : "DATA_CHANNEL"}]
  setting [expr {[dict exists $settings $name] ? $name : "MACRO_CHANNEL"}]
}
set routing_only_gap [expr {[dict exists $settings ROUTING_ONLY_GAP] ? round([setting ROUTING_ONLY_GAP] * $dbu) : 0}]
set pitch [expr {round([setting MACRO_TOP_PITCH] * $dbu)}]
set offset [expr {round([setting MACRO_TOP_OFFSET] * $dbu)}]
set macros {}
set row_tops {}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  lappend macros {*}$row
  set top [[[lindex $row 0] getBBox] yMax]
  lappend row_tops $top
  set names [lmap inst $row {$inst getName}]
  set channel_um [row_channel [[lindex $row 0] getName]]
  set channel [expr {round($channel_um * $dbu)}]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  judge orientation [expr {$orients eq "MX"}] "row at [microns $y] um: $orients"
  set off_grid {}
  foreach inst $row {
    if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
      lappend off_grid [$inst getName]
    }
  }
  judge manufacturing_grid [expr {[llength $off_grid] == 0}] "row at [microns $y] um [expr {[llength $off_grid] ? "off grid: $off_grid" : "on grid"}]"
  judge top_edge [expr {($top - $offset) % $pitch == 0}] \
    [format "row top %.3f um, %s um above a multiple of %s um" [microns $top] [setting MACRO_TOP_OFFSET] [setting MACRO_TOP_PITCH]]
  set edges [list [$core xMin]]
  foreach inst $row {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [expr {$right - $left}]
  }
  set inner [lrange $gaps 1 end-1]
  set ends [list [lindex $gaps 0] [lindex $gaps end]]
  # a data row set against the east edge has the configured east end there instead of a channel
  set east_end $channel
  if {![string match u_imem.* [[lindex $row 0] getName]] && [dict exists $settings DATA_EAST_END]} {
    set east_end [expr {round([setting DATA_EAST_END] * $dbu)}]
    set ends [list [lindex $gaps 0] [expr {[lindex $gaps end] == $east_end ? $channel : 0}]]
  }
  judge channels [expr {[llength [lsearch -all -not -exact $inner $channel]] == 0
      && [tcl::mathfunc::min {*}$ends] >= $channel}] \
    "row at [microns $y] um: gaps [lmap gap $gaps {format %.2f [microns $gap]}] um, channel $channel_um um"
  # gaps narrower than ROUTING_ONLY_GAP carry routes only and hold no row; wider ones hold rows
  if {$routing_only_gap > 0} {
    set wrong {}
    foreach {left right} $edges {
      set rows_inside 0
      foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] < $top && [$box yMax] > $y} {
          incr rows_inside
        }
      }
      set narrow [expr {$right - $left < $routing_only_gap}]
      if {$narrow && $rows_inside > 0 || !$narrow && $rows_inside == 0} {
        lappend wrong [format "%.2f-%.2f um with %d rows" [microns $left] [microns $right] $rows_inside]
      }
    }
    judge routing_only [expr {[llength $wrong] == 0}] \
      "row at [microns $y] um: [expr {[llength $wrong] ? "gaps against the rule: [join $wrong {, }]" : "rows in every gap of [setting ROUTING_ONLY_GAP] um or more and in no narrower gap"}]"
  }
  set mouths [list [list [expr {[lindex $edges 1] - $channel}] [lindex $edges 1]]]
  foreach {left right} [lrange $edges 2 end-2] {
    lappend mouths [list $left $right]
  }
  lappend mouths [list [lindex $edges end-1] [expr {[lindex $edges end-1] + $east_end}]]
  set uncovered {}
  foreach mouth $mouths {
    lassign $mouth left right
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $y && [$box yMax] >= $top} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered [format "%.2f-%.2f" [microns $left] [microns $right]]
    }
  }
  judge channel_blockages [expr {[llength $uncovered] == 0}] \
    "row at [microns $y] um: [expr {[llength $uncovered] ? "no soft blockage over $uncovered um" : "every channel under a soft blockage"}]"
}
set macro_count [expr {[dict exists $settings MACRO_COUNT] ? [setting MACRO_COUNT] : 7}]
judge macro_count [expr {[llength $macros] == $macro_count && [dict size $rows] == 2}] \
  "[llength $macros] macros in [dict size $rows] rows"
set north_band [expr {[microns [$core yMax]] - [microns [tcl::mathfunc::max {*}$row_tops]]}]
judge north_band [expr {$north_band >= [setting NORTH_BAND]}] [format "%.2f um, at least %s" $north_band [setting NORTH_BAND]]
set stream_band [expr {[microns [lindex [lsort -integer [dict keys $rows]] 0]] - [microns [$core yMin]]}]
judge stream_band [expr {abs($stream_band - [setting STREAM_BAND]) <= [setting MACRO_TOP_PITCH]}] \
  [format "%.2f um, about %s" $stream_band [setting STREAM_BAND]]

# keep-outs
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$box xMax] > [$keep_out xMin] - $halo
        && [$box yMin] < [$keep_out yMax] + $halo && [$box yMax] > [$keep_out yMin] - $halo} {
      lappend intruders [$inst getName]
    }
  }
}
set close_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$box xMax] > [$keep_out xMin] - $halo
        && [$box yMin] < [$keep_out yMax] + $halo && [$box yMax] > [$keep_out yMin] - $halo} {
      incr close_rows
    }
  }
}
judge halo [expr {[llength $intruders] == 0 && $close_rows == 0}] \
  "[llength $intruders] cells and $close_rows rows within [setting MACRO_HALO] um of a macro[expr {[llength $intruders] ? ", such as [lrange $intruders 0 4]" : ""}]"

# legal placement and supplies
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placement_faults [catch {check_placement} placement_result]
judge placement [expr {$unplaced == 0 && !$placement_faults && $placement_result in {"" 0}}] \
  "$unplaced unplaced, check_placement [expr {$placement_faults ? "failed: $placement_result" : "clean"}]"
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
judge supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their net [lrange $floating 0 4]"
set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}}]
judge supply_nets [expr {[llength $supply_nets] >= 2}] "supply nets: $supply_nets"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set grid_faults [catch {check_power_grid -net [$net getName]} grid_result]
    judge power_grid [expr {!$grid_faults && $grid_result == 1}] "[$net getName] [expr {$grid_faults ? $grid_result : "connected"}]"
  }
}

# constraints
judge constraints [check_setup -verbose] "check_setup on [file tail $::env(CHECK_SDC)]"
proc exception_lines {sdc_file} {
  set lines {}
  set sdc [open $sdc_file]
  foreach line [split [string map [list "\\\n" " "] [read $sdc]] "\n"] {
    if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\M} $line]} {
      lappend lines [string trim [regsub -all {\s+} $line " "]]
    }
  }
  close $sdc
  return [lsort -unique $lines]
}
if {[info exists ::env(CHECK_FLOW_SDC)]} {
  # the flow carries its own copy of the constraints from step to step, which loses any exception
  # whose objects were replaced on the way
  # The lockup latches are made after that copy, at stitching, and their bounds come back when the
  # constraints are read again after the clock tree, so they are left out here.
  set expected [file join [file dirname $::env(CHECK_FLOW_SDC)] placed_check_constraints.sdc]
  write_sdc -no_timestamp $expected
  set kept [exception_lines $::env(CHECK_FLOW_SDC)]
  set written [lsearch -all -inline -not [exception_lines $expected] {*scan_lockup_*}]
  set missing {}
  foreach line $written {
    if {$line ni $kept} {
      lappend missing $line
    }
  }
  judge flow_constraints [expr {[llength $written] > 0 && [llength $missing] == 0}] \
    "the flow's [file tail $::env(CHECK_FLOW_SDC)] keeps [expr {[llength $written] - [llength $missing]}] of [llength $written] exceptions"
}

# pins by side
set south {}
set west {}
set elsewhere {}
set loose {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getRoutingLevel]
      set distances [list [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$die yMax] - [$box yMax]}] [expr {[$die xMax] - [$box xMax]}]]
      set nearest [tcl::mathfunc::min {*}$distances]
      if {$nearest != 0} {
        lappend loose [$bterm getName]
      }
      switch [lsearch -exact $distances $nearest] {
        0 { lappend south [list [$box xMin] [$bterm getName] [$box getDX]] }
        1 { lappend west [list [$box yMax] [$bterm getName] [$box getDY]] }
        default { lappend elsewhere [$bterm getName] }
      }
    }
  }
}
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}
set hub_order {}
for {set group 0} {$group < 8} {incr group} {
  foreach port {s_axis m_axis} {
    lappend hub_order {*}[lrange [bus ${port}_tdata] [expr {8 * $group}] [expr {8 * $group + 7}]] \
      [lindex [bus ${port}_tkeep] $group]
  }
}
lappend hub_order s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready
set south_order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
judge south_pins [expr {$south_order eq $hub_order}] \
  "[llength $south_order] pins, [expr {$south_order eq $hub_order ? "in the hub's order" : "not in the hub's order from [lindex $south_order 0]"}]"
set west_order [list core_clk fab_clk core_rst_n fab_rst_n scan_en {*}[bus scan_in] {*}[bus scan_out] {*}[bus thread_event]]
set west_found [lmap pin [lsort -integer -decreasing -index 0 $west] {lindex $pin 1}]
judge west_pins [expr {$west_found eq $west_order}] "[llength $west_found] pins from north to south: $west_found"
judge other_sides [expr {[llength $elsewhere] == 0}] "[llength $elsewhere] pins on the north or east edge $elsewhere"
judge pins_on_edge [expr {[llength $loose] == 0}] "[llength $loose] pins off the die edge $loose"

# each pin row inside the core's span of its edge, at the flow's pitch
proc pin_row {name positions low high pitch} {
  set positions [lsort -integer $positions]
  set step [expr {round($pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gaps {}
  foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
    lappend gaps [expr {$second - $first}]
  }
  set uneven [lsort -unique -real [lmap gap $gaps {if {$gap == $step} continue; microns $gap}]]
  set outside [llength [lmap position $positions {if {$position >= $low && $position <= $high} continue; set position}]]
  set length [expr {[lindex $positions end] - [lindex $positions 0]}]
  set spacing [expr {[llength $uneven] == 0 ? "every gap $pitch um" : "gaps of $uneven um besides $pitch"}]
  set span [format "%.2f um over a core span of %.2f um" [microns $length] [microns [expr {$high - $low}]]]
  judge $name [expr {[llength $positions] > 1 && [llength $uneven] == 0 && $outside == 0 && $length <= $high - $low}] \
    "[llength $positions] pins, $span, $spacing, $outside outside the span"
}
pin_row south_pin_row [lmap pin $south {expr {[lindex $pin 0] + [lindex $pin 2] / 2}}] \
  [$core xMin] [$core xMax] [setting SOUTH_PIN_PITCH]
pin_row west_pin_row [lmap pin $west {expr {[lindex $pin 0] - [lindex $pin 2] / 2}}] \
  [$core yMin] [$core yMax] [setting WEST_PIN_PITCH]

# a buffer beside each input pin: every input other than the clocks that has a load drives exactly one
# cell, of the flow's port buffer master, with its centre at most 20 um from the pin's centre (diodes on
# the net aside)
set port_reach 20.0
set port_inputs 0
set port_faults {}
set port_worst 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}
      || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  incr port_inputs
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [lindex $loads 0]
  set cell_box [$inst getBBox]
  set distance [microns [expr {abs(([$cell_box xMin] + [$cell_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2 \
    + abs(([$cell_box yMin] + [$cell_box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2}]]
  if {[llength $loads] != 1 || [[$inst getMaster] getName] ne [setting PORT_BUFFER_CELL] || $distance > $port_reach} {
    lappend port_faults [format "%s (%d loads, first %s %s at %.1f um)" [$bterm getName] [llength $loads] \
      [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] $distance]
  } else {
    set port_worst [expr {max($port_worst, $distance)}]
  }
}
judge port_buffers [expr {$port_inputs > 0 && [llength $port_faults] == 0}] \
  [format "%d inputs, %d without a lone port buffer within %.0f um%s, farthest buffer %.1f um" $port_inputs \
    [llength $port_faults] $port_reach [expr {[llength $port_faults] ? ": [lrange $port_faults 0 4]" : ""}] $port_worst]

# routing layers
set low [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
set high [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
judge signal_layers [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"
    && [$block getMaxRoutingLayer] <= $high && [tcl::mathfunc::max {*}$pin_layers] <= $high
    && [tcl::mathfunc::min {*}$pin_layers] >= $low}] \
  "flow [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], router up to level [$block getMaxRoutingLayer], pins on levels [lsort -unique -integer $pin_layers]"
set strap_faults {}
set strap_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set vertical [expr {[$wire getDY] > [$wire getDX]}]
      if {!($layer eq "met1" && !$vertical || $layer eq "met4" && $vertical || $layer eq "met5" && !$vertical)} {
        lappend strap_faults "$layer [expr {$vertical ? "vertical" : "horizontal"}]"
      } else {
        dict set strap_layers $layer 1
      }
    }
  }
}
judge supply_layers [expr {[llength $strap_faults] == 0 && [dict size $strap_layers] == 3}] \
  "[llength $strap_faults] supply wires off met1 rails, met4 vertical and met5 horizontal straps [lrange [lsort -unique $strap_faults] 0 4], found on [dict keys $strap_layers]"

# scan chains
# Each step follows a scan flop's output through buffers and lockup latches to the next scan data pin,
# or through the scan_en gate to a scan output.
proc scan_successors {net} {
  set next {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend next [$iterm getInst]
    } elseif {([regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|dlxtn)_[0-9]+$} [$master getName]]
               || [string match scan_out_gate_* [[$iterm getInst] getName]]) && $pin in {A D}} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $next
}
set chains {}
set chain_faults {}
foreach scan_in [bus scan_in] {
  set scan_out [string map {scan_in scan_out} $scan_in]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      if {$length > 0 || [llength $next] > 1} {
        lappend chain_faults "$scan_in leads to [llength $next] places after $length flops"
      }
      break
    }
    set step [lindex $next 0]
    if {[string match scan_out* $step]} {
      if {$step ne $scan_out} {
        lappend chain_faults "$scan_in ends at $step"
      }
      break
    }
    if {[dict exists $visited $step]} {
      lappend chain_faults "$scan_in loops at [$step getName]"
      break
    }
    dict set visited $step 1
    incr length
    set net [[$step findITerm Q] getNet]
  }
  lappend chains $length
}
if {[llength $chains] == 0 || [tcl::mathfunc::max {*}$chains] == 0} {
  puts "NOTE scan_chains: not stitched"
} else {
  judge scan_chains [expr {[llength $chain_faults] == 0 && [llength $chains] == 4
      && [tcl::mathfunc::max {*}$chains] - [tcl::mathfunc::min {*}$chains] <= 1}] \
    "[llength $chains] chains of $chains flops[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"
}

# timing on placement estimates at the slow corner, with ideal clocks, for the run table
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
puts "NOTE timing at ss_100C_1v60 on placement estimates, ideal clocks:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
