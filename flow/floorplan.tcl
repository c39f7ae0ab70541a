set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization at start
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
utl::report [format "utilization at start %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# constraints must match the netlist
# They are read once more under capture, because the flow's own copy has already dropped what matched nothing.
utl::teeStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_messages]
if {$sdc_warnings > 0} {
  utl::error FLW 901 "$sdc_warnings warnings while reading $::env(CONSTRAINTS_SDC)"
}

# every endpoint constrained
if {![check_setup -verbose]} {
  utl::error FLW 902 "check_setup found unconstrained or unclocked paths"
}
