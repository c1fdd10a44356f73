source flow/common/load.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
set reports $::env(OUT)
set failures {}

# CONSTRAINTS
# Every object that the constraints name must exist.
with_output_to_variable read_log { read_sdc $::env(SDC) }
puts $read_log
set unmatched [regexp -all -inline -line {^.*not found.*$} $read_log]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing"
}
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set file [open $reports/check_setup.rpt w]
puts $file $setup_log
close $file
# A forwarded clock leaves on an output that has no delay, which is not an open path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set open_ends {}
if {[regexp {unconstrained endpoints\.\n((?:  \S+\n?)+)} $setup_log -> names]} {
  foreach name [split [string trim $names] "\n"] {
    if {[string trim $name] ni $clock_ports} {
      lappend open_ends [string trim $name]
    }
  }
}
if {[llength $open_ends]} {
  lappend failures "[llength $open_ends] unconstrained endpoints"
}

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_design_area > $reports/area.rpt
report_cell_usage >> $reports/area.rpt

# CONGESTION
# A global route of the placed top gives its overflow and is thrown away.
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
}
set file [open $reports/global_route.log w]
puts $file $route_log
close $file
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $route_log -> overflow

set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, overflow %s, %d cells, %.1f um2" \
  $setup_wns $setup_tns $hold_wns $overflow $cells $cell_area]
puts "Timing ($::env(MODE)): $summary"
set file [open $reports/summary.txt w]
puts $file $summary
close $file

if {[llength $failures]} {
  puts "Checks failed ($::env(MODE)): [join $failures {; }]"
  exit 1
}
