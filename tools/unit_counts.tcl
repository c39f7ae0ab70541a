# output folder, thread count, SDC, macro libraries and RTL files, as for tools/synth.tcl
lassign $argv out threads sdc macro_libs
set rtl [lrange $argv 4 end]
file mkdir $out
set_thread_count 4

# libraries, slow corner first since the first sets the units
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {*}$macro_libs
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# cells, as in tools/synth.tcl
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# kept instances and the row of each
# The other modules (synchronizers, clock gates, SRAM wrappers, parser, packer and the adders of the
# MAC array) are flattened into the kept instance above them.
set unit_of {
  u_seq thread_sequencer
  u_fetch fetch_unit
  u_decode packet_decoder
  u_regs register_file
  u_mac mac_slot
  u_alu alu_branch_slot
  u_lsu load_store_slot
  u_imem instruction_memory
  u_dmem data_memory
  u_stream stream_engine
  u_stream/u_in_fifo async_fifo
  u_stream/u_out_fifo async_fifo
}
set_keep_hierarchy {*}[lsort -unique [dict values $unit_of]]

read_rtl -top maizuru_dsp -parameter THREADS=$threads {*}$rtl

# constraints
# A hierarchical query matches names inside one module, so the crossing flops that the constraints
# find as *u_in_fifo.storage_q* lie past a kept border. Such patterns are read as full paths instead,
# so that no crossing bound is dropped.
set file [open $sdc]
set lines {}
foreach line [split [read $file] \n] {
  set moved 0
  foreach path [dict keys $unit_of] {
    set instance [lindex [split $path /] end]
    incr moved [regsub -all "\\*$instance\\." $line $path/ line]
  }
  if {$moved} { regsub -- {-hierarchical } $line {} line }
  lappend lines $line
}
close $file
set file [open $out/kept_hierarchy.sdc w]
puts -nonewline $file [join $lines \n]
close $file
read_sdc -read_dir /opt/signoff $out/kept_hierarchy.sdc

# the register file's clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *.u_icg]

set_layout_estimate -figures {aim 0.85}

synthesize
write_netlist $out/maizuru_dsp.synth.v
report_cell_usage > $out/modules.txt

# tally by kept instance
set paths [list {} {*}[dict keys $unit_of]]
set keys {cells flops macros area}
foreach path $paths {
  foreach key $keys { set count($path,$key) 0 }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [string range $name 0 [expr {[string last / $name] - 1}]]
  if {$path ni $paths} {
    error "cell $name lies in $path, which is not a kept instance"
  }
  incr count($path,cells)
  if {[get_property $cell is_macro]} {
    incr count($path,macros)
  } else {
    set count($path,area) [expr {$count($path,area) + [get_property $cell area]}]
  }
  if {[regexp {__s?e?df} [get_property $cell ref_name]]} { incr count($path,flops) }
}

# rows, the top first
set rows [list maizuru_dsp]
foreach unit [dict values $unit_of] {
  if {$unit ni $rows} { lappend rows $unit }
}
foreach row [list {*}$rows sum] {
  foreach key [list instances {*}$keys] { set total($row,$key) 0 }
}

set report [open $out/instances.txt w]
set line "%-20s %-20s %7s %7s %7s %14s"
puts $report [format $line instance unit cells flops macros cell_area_um2]
foreach path $paths {
  set unit [expr {$path eq "" ? "maizuru_dsp" : [dict get $unit_of $path]}]
  puts $report [format $line [expr {$path eq "" ? "." : $path}] $unit $count($path,cells) $count($path,flops) \
    $count($path,macros) [format %.1f $count($path,area)]]
  foreach row [list $unit sum] {
    incr total($row,instances)
    foreach key $keys {
      set total($row,$key) [expr {$total($row,$key) + $count($path,$key)}]
    }
  }
}
close $report

set report [open $out/units.txt w]
set line "%-20s %9s %7s %7s %7s %14s"
puts $report [format $line unit instances cells flops macros cell_area_um2]
foreach row [list {*}$rows sum] {
  puts $report [format $line $row $total($row,instances) $total($row,cells) $total($row,flops) \
    $total($row,macros) [format %.1f $total($row,area)]]
}
close $report

