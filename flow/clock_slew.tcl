source [file join [file dirname [info script]] antenna_check.tcl]

# clock slew at the registers as sign-off measures it
# Sign-off times clock slew at tt on the routed wires, which the tree step only estimated. The routed
# design is extracted at tt in a session of its own, and the driver of every register clock pin over
# CLOCK_SLEW_LIMIT is sized up one step of the tree's buffers, then placed and routed again.
set block [ord::get_db_block]
set db [ord::get_db]
set slew_dir [file join $::env(OBJECTS_DIR) clock_slew]
file mkdir $slew_dir
set sizes {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16}
set resized {}

for {set round 0} {$round <= 2} {incr round} {
  set def [file join $slew_dir route_$round.def]
  set report [file join $slew_dir route_$round.txt]
  write_def $def
  set script [open [file join $slew_dir measure.tcl] w]
  puts $script "define_corners tt"
  foreach lib $::env(CLOCK_SLEW_LIBS) {
    puts $script "read_liberty -corner tt $lib"
  }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $def"
  puts $script "read_sdc $::env(CLOCK_SLEW_SDC)"
  puts $script "set_propagated_clock \[all_clocks\]"
  puts $script "source $::env(PLATFORM_DIR)/setRC.tcl"
  puts $script "extract_parasitics -ext_model_file $::env(TYPICAL_RCX_RULES)"
  puts $script "write_spef [file join $slew_dir route_$round.spef]"
  puts $script "read_spef [file join $slew_dir route_$round.spef]"
  puts $script "set out \[open $report w\]"
  puts $script "foreach pin \[concat \[get_pins -hierarchical */CLK\] \[get_pins -hierarchical */GATE\] \[get_pins -hierarchical */GATE_N\]\] {"
  puts $script "  if {\[regexp {__s?e?df|__dl} \[get_property \[get_cells -of_objects \$pin\] ref_name\]\]} {"
  puts $script "    puts \$out \"\[get_full_name \$pin\] \[get_property \$pin slew_max\]\""
  puts $script "  }"
  puts $script "}"
  puts $script "close \$out"
  close $script
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $slew_dir measure.tcl] \
    > [file join $slew_dir route_$round.log] 2>@1

  # drivers of the pins over the limit
  set drivers {}
  set pins 0
  set worst 0.0
  set text [open $report]
  while {[gets $text line] >= 0} {
    lassign $line pin slew
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::env(CLOCK_SLEW_LIMIT)} {
      continue
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 $split-1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $pin 0 $split-1]]]
    }
    set driver [[[$inst findITerm [string range $pin $split+1 end]] getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
      lappend drivers [$driver getInst]
    }
  }
  close $text
  if {$pins == 0} {
    error "clock slew: no register clock pin measured, see [file join $slew_dir route_$round.log]"
  }
  utl::report [format "clock slew, round %d: worst %.1f ps over %d register clock pins, %d drivers over %.0f ps" \
    $round [expr {$worst * 1000}] $pins [llength $drivers] [expr {$::env(CLOCK_SLEW_LIMIT) * 1000}]]
  if {[llength $drivers] == 0 || $round == 2} {
    break
  }

  global_route -start_incremental
  foreach inst $drivers {
    set step [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $sizes] - 1} {
      utl::warn FLW 951 "clock slew: [$inst getName] ([[$inst getMaster] getName]) has no larger size"
      continue
    }
    $inst swapMaster [$db findMaster [lindex $sizes $step+1]]
    $inst setPlacementStatus PLACED
    lappend resized "[$inst getName] [lindex $sizes $step+1]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
utl::report "clock slew: [llength $resized] drivers sized up: $resized"
