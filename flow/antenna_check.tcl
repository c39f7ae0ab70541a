# antennas as OpenROAD's own checker counts them
# That checker, which sign-off runs, credits no diffusion to an SRAM input pin that lies on met4 or met3,
# so it failed long met4 wires into such pins that the router's own check passed. The routed design is
# checked again by it. A named SRAM pin gets a blockage on its own layer from 1 um outside the macro
# outward, and its net is routed again, so that the wire leaves that layer at the pin; a named cell
# input gets a diode beside it. An SRAM pin still named after its net was routed again gets a buffer
# beside it instead, because the checker credits no diode against the side area of met4 wire elsewhere
# on the net, which counts against the pin as well.
set block [ord::get_db_block]
set db [ord::get_db]
set check_dir [file join $::env(OBJECTS_DIR) antenna_check]
file mkdir $check_dir
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set diodes 0
set buffers 0
set blockages {}
set rerouted {}
set micron [$block getDbUnitsPerMicron]

for {set round 0} {$round <= 3} {incr round} {
  set def [file join $check_dir route_$round.def]
  set report [file join $check_dir route_$round.rpt]
  write_def $def
  set script [open [file join $check_dir check.tcl] w]
  foreach lef $lefs {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $def"
  puts $script "check_antennas -report_file $report"
  close $script
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $check_dir check.tcl] \
    > [file join $check_dir route_$round.log] 2>@1

  # gates whose wire breaks a rule: the pin line above each (VIOLATED)
  set gates {}
  set pin ""
  set text [open $report]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $gates} {
      lappend gates $pin
    }
  }
  close $text
  utl::report "antenna check, round $round: [llength $gates] gates over a limit"
  if {[llength $gates] == 0 || $round == 3} {
    break
  }

  global_route -start_incremental
  foreach gate $gates {
    set split [string last / $gate]
    set inst [$block findInst [string range $gate 0 $split-1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $gate 0 $split-1]]]
    }
    set iterm [$inst findITerm [string range $gate $split+1 end]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    if {[[$inst getMaster] isBlock] && $gate ni $rerouted} {
      lappend rerouted $gate
      set outline [$inst getBBox]
      set gap $micron
      set reach [expr {40 * $micron}]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set side [expr {$micron / 10}]
      if {[$box yMax] >= [$outline yMax]} {
        set area [list [expr {[$box xMin] - $side}] [expr {[$outline yMax] + $gap}] \
          [expr {[$box xMax] + $side}] [expr {[$outline yMax] + $reach}]]
      } elseif {[$box yMin] <= [$outline yMin]} {
        set area [list [expr {[$box xMin] - $side}] [expr {[$outline yMin] - $reach}] \
          [expr {[$box xMax] + $side}] [expr {[$outline yMin] - $gap}]]
      } elseif {[$box xMax] >= [$outline xMax]} {
        set area [list [expr {[$outline xMax] + $gap}] [expr {[$box yMin] - $side}] \
          [expr {[$outline xMax] + $reach}] [expr {[$box yMax] + $side}]]
      } else {
        set area [list [expr {[$outline xMin] - $reach}] [expr {[$box yMin] - $side}] \
          [expr {[$outline xMin] - $gap}] [expr {[$box yMax] + $side}]]
      }
      lappend blockages [odb::dbObstruction_create $block $layer {*}$area]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] antenna_check_buffer_$buffers]
      set pin_net [odb::dbNet_create $block antenna_check_net_$buffers]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      incr buffers
    } else {
      set diode [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] antenna_check_$diodes]
      [$diode findITerm DIODE] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
utl::report "antenna check: $diodes diodes added, [llength $blockages] SRAM pins routed again, $buffers buffered"
if {[llength $gates] > 0} {
  utl::warn FLW 941 "[llength $gates] gates still break an antenna rule: [lrange $gates 0 9]"
}
