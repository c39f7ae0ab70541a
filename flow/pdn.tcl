# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_WIDTH) -pitch $::env(MET4_STRAP_PITCH) \
  -offset [expr {$::env(MET4_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_WIDTH) -pitch $::env(MET5_STRAP_PITCH) \
  -offset [expr {$::env(MET5_STRAP_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram supply pins on met4 join the met5 straps
# Where a met5 strap crosses a macro row's top edge, the met4 straps reaching down to it end 0.6 um over
# the pins there, and the router finds no track to reach those pins. MACRO_TOP_STRAP_HALO keeps the core
# straps that far above every macro's top edge, so they end at their first via instead.
set sram_halo {}
if {[info exists ::env(MACRO_TOP_STRAP_HALO)]} {
  set sram_halo [list -halo [list 0 0 0 $::env(MACRO_TOP_STRAP_HALO)]]
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -grid_over_boundary {*}$sram_halo
add_pdn_connect -grid sram -layers {met4 met5}
