# Clock tree plan of the 100 MHz grade
#
# core_clk enters at the west edge, level with the middle band, and almost all of its registers lie in
# that band between the two macro rows. The tree is planned as:
#   - a clkbuf_16 root beside the pin;
#   - a trunk east along the band on met3 and met4 at twice the width and spacing (rule clk_trunk), to two
#     clkbuf_16: one at the middle of the band's free registers, one beside the register-file clock gates;
#   - the tree builder's trees of clock buffers below the band's buffer and below each gate;
#   - the branches brought to one mean arrival afterwards (flow/cts_repair_100mhz.tcl).
# A tree built from the pin in one piece puts the gates five levels down and pads every free register to
# match, 0.8 ns later than this plan at the slow corner.

source [file join [file dirname [info script]] cts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# middle band: between the data row's top and the instruction row's bottom
set imem_bottom [$core yMax]
set dmem_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_imem.* [$inst getName]]} {
    set imem_bottom [expr {min($imem_bottom, [[$inst getBBox] yMin])}]
  } else {
    set dmem_top [expr {max($dmem_top, [[$inst getBBox] yMax])}]
  }
}

# register-file clock gates, and the free registers of the band
set port_net [[$block findBTerm core_clk] getNet]
set gates {}
set band_registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [centre_of [list $inst]] x y
  if {$y > $dmem_top && $y < $imem_bottom} {
    lappend band_registers $inst
  }
}
if {[llength $gates] == 0 || [llength $band_registers] == 0} {
  error "clock plan: [llength $gates] clock gates and [llength $band_registers] band registers on core_clk"
}

# Each gate moves to the middle of its own registers, which spread over the band, so that the tree
# behind it reaches half as far. The placer puts it at one end, beside the logic of its enable.
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate $gates {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  lassign [centre_of $registers] x y
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  $gate setOrient [dict get $rows $y]
  $gate setLocation $x $y
}
detailed_placement

# root beside the pin, the band's buffer at the middle of its free registers, the gates' buffer among them
# The first buffer takes the pin's loads onto a new net, and the second, put on that net, takes them on
# again, which leaves the net between the two as the trunk.
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_place [list [micron [expr {[$core xMin] + 5 * $dbu}]] [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
lassign [centre_of $band_registers] band_x band_y
lassign [centre_of $gates] gates_x gates_y
set root [insert_buffer -net [$port_net getName] -buffer_cell $clock_buffer -buffer_name core_clk_root \
  -net_name core_clk_band -location $root_place]
set root [$block findInst [get_name $root]]
set band [insert_buffer -net [[[$root getFirstOutput] getNet] getName] -buffer_cell $clock_buffer \
  -buffer_name core_clk_band -net_name core_clk_trunk -location [list [micron $band_x] [micron $band_y]]]
set band [$block findInst [get_name $band]]
set trunk_net [[$root getFirstOutput] getNet]
set band_net [[$band getFirstOutput] getNet]

set gates_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] core_clk_gate_root]
set gates_net [odb::dbNet_create $block core_clk_gate_clock]
$gates_net setSigType CLOCK
[$gates_buffer findITerm A] connect $trunk_net
[$gates_buffer findITerm X] connect $gates_net
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $gates_net
}
$gates_buffer setLocation [expr {$gates_x + 10 * $site_width}] $gates_y
$gates_buffer setPlacementStatus PLACED
detailed_placement

# the trunk's wire rule
$trunk_net setSigType CLOCK
create_ndr -name clk_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
assign_ndr -ndr clk_trunk -net [$trunk_net getName]

# trees below the band's buffer, below each gate, and of fab_clk
set tree_nets [list [$band_net getName] [[[$block findBTerm fab_clk] getNet] getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
set ::clock_plan [dict create band [$band_net getName] gates [$gates_net getName] \
  gated [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]]
utl::report [format "clock plan: root at (%.1f, %.1f) um, trunk to the band at (%.1f, %.1f) um and the gates at (%.1f, %.1f) um" \
  {*}$root_place [micron $band_x] [micron $band_y] [micron $gates_x] [micron $gates_y]]
