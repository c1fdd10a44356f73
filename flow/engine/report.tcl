source flow/common/load.tcl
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
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set file [open $reports/check_setup.rpt w]
puts $file $setup_log
close $file
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -format end -group_path_count 1000 -slack_max 0 -digits 1 > $reports/setup_failing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
puts "Timing ($::env(MODE)): $summary"
set file [open $reports/summary.txt w]
puts $file $summary
close $file

# AREA
if {$::env(MODE) eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "Area: cells %.0f um2, utilisation %.1f%%" $cell_area [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
}

# CONGESTION
# A global route of the placement gives the overflow to expect; it does not fail the stage.
if {$::env(MODE) eq "func"} {
  source flow/engine/settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  with_output_to_variable route_log { global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt }
  set file [open $reports/global_route.log w]
  puts $file $route_log
  close $file
  if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log -> usage overflow]} {
    puts "Routing (global): usage $usage%, overflow $overflow"
  }
}

if {[llength $failures]} {
  puts "Checks failed ($::env(MODE)): [join $failures {; }]"
  exit 1
}
