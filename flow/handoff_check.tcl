set failures {}
set results {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# reference ports from the routed netlist
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maizuru_dsp
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set physical_only 0
set diodes 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[regexp {^CORE_(SPACER|WELLTAP)} $type]} {
    incr physical_only
  }
  if {$type eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
if {$physical_only > 0} {
  fail "netlist: $physical_only fill or tap cells"
}
dict set results [file tail $::env(HANDOFF_NETLIST)] \
  "[dict size $ports] ports, [llength [$block getInsts]] cells ($diodes diodes), $physical_only physical-only"

# die of the final layout
set def [open $::env(HANDOFF_DEF)]
set die {}
while {[gets $def line] >= 0 && [llength $die] == 0} {
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
  if {[regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] {
      format %.3f [expr {double($value) / $def_units}]
    }]
  }
}
close $def
if {[llength $die] == 0} {
  fail "[file tail $::env(HANDOFF_DEF)]: no DIEAREA"
}

# timing models
foreach lib $::env(HANDOFF_LIBS) {
  set name [file rootname [file tail $lib]]
  if {[catch {read_liberty $lib} message]} {
    fail "$name: not read ($message)"
    continue
  }
  set cell [get_lib_cells -quiet $name/maizuru_dsp]
  if {[llength $cell] == 0} {
    fail "$name: no cell maizuru_dsp"
    continue
  }
  set lib_ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
  }
  dict for {port direction} $ports {
    if {![dict exists $lib_ports $port]} {
      fail "$name: no port $port"
    } elseif {[dict get $lib_ports $port] ne $direction} {
      fail "$name: $port is [dict get $lib_ports $port], not $direction"
    }
  }
  foreach port [dict keys $lib_ports] {
    if {![dict exists $ports $port]} {
      fail "$name: port $port is not in the netlist"
    }
  }
  set roles {setup 0 hold 0 {Reg Clk to Q} 0}
  foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
    dict incr roles [$arcs role]
  }
  dict for {role count} $roles {
    if {$role in {setup hold {Reg Clk to Q}} && $count == 0} {
      fail "$name: no $role arcs"
    }
  }
  dict set results [file tail $lib] "[dict size $lib_ports] ports, [dict get $roles setup] setup,\
    [dict get $roles hold] hold, [dict get $roles {Reg Clk to Q}] clock-to-output arcs"
}

# abstract
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster maizuru_dsp]
if {$master eq "NULL"} {
  fail "[file tail $::env(HANDOFF_LEF)]: no macro maizuru_dsp"
} else {
  set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
  if {$size ne $die} {
    fail "[file tail $::env(HANDOFF_LEF)]: size [join $size { x }], die [join $die { x }] um"
  }
  set pins {}
  set layers {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set pins [$mterm getName] $shapes
  }
  foreach port [concat [dict keys $ports] VDD VSS] {
    if {![dict exists $pins $port]} {
      fail "[file tail $::env(HANDOFF_LEF)]: no pin $port"
    } elseif {[dict get $pins $port] == 0} {
      fail "[file tail $::env(HANDOFF_LEF)]: pin $port has no shape"
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {met1 met2 met3 met4 met5}} {
      fail "[file tail $::env(HANDOFF_LEF)]: pin shape on $layer"
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} {
      fail "[file tail $::env(HANDOFF_LEF)]: $layer is not blocked over the die"
    }
  }
  dict set results [file tail $::env(HANDOFF_LEF)] "[join $size { x }] um, [dict size $pins] pins on\
    [join [lsort [dict keys $layers]] /], blocked on [join [lsearch -all -inline -glob $blocked met*] /]"
}

# placed pins
set placed {}
set text [open $::env(HANDOFF_PINS)]
gets $text
while {[gets $text line] >= 0} {
  dict incr placed [lindex $line 1]
}
close $text
dict for {port direction} $ports {
  if {![dict exists $placed $port]} {
    fail "[file tail $::env(HANDOFF_PINS)]: no pin $port"
  }
}
foreach pin [dict keys $placed] {
  if {![dict exists $ports $pin]} {
    fail "[file tail $::env(HANDOFF_PINS)]: pin $pin is not in the netlist"
  }
}
dict set results [file tail $::env(HANDOFF_PINS)] "[dict size $placed] pins"

# what was written
set contents {
  *.gds "final layout"
  *.pg.v "netlist with supplies, fill left out"
  *.spef "parasitics of the corner"
  *_func_*.sdc "func mode at the corner"
  *_shift_*.sdc "shift mode at the corner"
  *_spares.txt "spares with place, state and function"
}
puts ""
puts [format "%-32s %8s  %s" file MB contents]
foreach path [lsort [glob -nocomplain -directory $::env(HANDOFF_DIR) *]] {
  set file [file tail $path]
  set content -
  foreach {pattern text} $contents {
    if {[string match $pattern $file]} {
      set content $text
    }
  }
  if {[dict exists $results $file]} {
    set content [dict get $results $file]
  }
  puts [format "%-32s %8.2f  %s" $file [expr {[file size $path] / 1e6}] $content]
}
puts ""
if {[llength $failures] > 0} {
  puts "hand-off check: [llength $failures] failed"
  exit 1
}
puts "hand-off check: passed"
