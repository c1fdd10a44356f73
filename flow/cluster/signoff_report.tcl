source flow/common/load.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
set reports $::env(OUT)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
read_spef $reports/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/clocks.rpt
report_clock_skew -digits 1 >> $reports/clocks.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# AREA
# Cells exclude taps, decaps and fillers; utilisation counts cells, taps and macros over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[$master getName] in $fill_cells} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d cells (%.1f%% SLVT), %.1f um2, utilisation %.1f%%, die %.3f x %.3f um" \
  $setup_wns $setup_tns $hold_wns $hold_tns $cells [expr {100.0 * $slvt / $cells}] $cell_area \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts "Timing ($::env(MODE), $::env(CORNER)): $summary"
set file [open $reports/summary.txt w]
puts $file $summary
close $file
