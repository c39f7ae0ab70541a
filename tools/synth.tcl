# output folder, thread count, SDC, macro libraries and RTL files, from tools/synth.mk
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

# cells
# Enable flops are barred so that every register swaps to the plain scan flop (sdfxtp), whose
# mux costs a slow-corner path less than the enable flop's scan twin.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers as written, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top maizuru_dsp -parameter THREADS=$threads {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# the register file's clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *.u_icg]

# nets that revision A1 cuts at their driver or reads, kept whole with a driver of their own
# (eco/a1/parts.tcl); the 100 MHz grade synthesizes A1's logic and sets SYNTH_A1_HOOKS to 0
if {![info exists ::env(SYNTH_A1_HOOKS)] || $::env(SYNTH_A1_HOOKS)} {
  set_dont_touch [get_nets {ls_request dmem_in_valid u_seq.squash u_stream.u_packer.first_push
    u_stream.u_packer.data_push u_stream.u_packer.null_push u_stream.out_entry[16] u_stream.out_entry[17]
    u_stream.out_entry[18] u_stream.out_entry[19] u_stream.out_entry[20] u_stream.out_entry[21]
    u_stream.out_entry[56]}]
}

# Synthesis aims at 85% of each period and leaves the rest to wires and repair. Without the aim it
# spends all spare time on area, and the 32-bit ALU add took full adders (1.2 ns each at ss) into its carry chain.
set_layout_estimate -figures {aim 0.85}

synthesize -stages $out/stages
write_netlist $out/maizuru_dsp.synth.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 3 > $out/paths.txt
report_check_types > $out/design_rules.txt

# cell counts
set counts [dict create cells 0 flops 0 buffers 0 ties 0 clock_gates 0 macros 0 logic 0]
set area [dict create all 0.0 macros 0.0]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts cells
  dict set area all [expr {[dict get $area all] + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {[regexp {__s?e?df} $type]} {
    dict incr counts flops
  } elseif {[string match *__conb_* $type]} {
    dict incr counts ties
  } elseif {[string match *dlclkp_* $type]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set report [open $out/counts.txt w]
puts $report "threads [format %d $threads]"
dict for {name value} $counts { puts $report "$name $value" }
puts $report "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $report [format "area_um2 %.1f" [dict get $area all]]
puts $report [format "cell_area_um2 %.1f" [expr {[dict get $area all] - [dict get $area macros]}]]
close $report
