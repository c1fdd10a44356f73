source flow/common/load.tcl
read_db $::env(IN)
set reports $::env(OUT)
set failures {}
# A session with one library set has one unnamed corner, the slow one.
set corners [expr {[info exists ::env(FAST_CORNER_LIBS)] ? {SS FF} : {{}}}]

# PARASITICS
# Extracted wires reach the timer through a SPEF file.
proc parasitics {} {
  if {[info exists ::env(RCX_RULES)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT)/extracted.spef
    read_spef $::env(OUT)/extracted.spef
  } else {
    estimate_parasitics -placement
  }
}
source $::env(RC_TCL)
parasitics

# CONSTRAINTS
# Every object that the constraints name must exist. Behind the clock tree the
# port budgets count from the registers' mean arrival, so the constraints are
# read on wires, and the wires are read again for the port loads.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
with_output_to_variable read_log { read_sdc $::env(SDC) }
puts $read_log
set unmatched [regexp -all -inline -line {^.*not found.*$} $read_log]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing"
}
parasitics

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set file [open $reports/check_setup.rpt w]
puts $file $setup_log
close $file
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# TIMING
# Slack is in the constraints' unit, ps.
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -format end -group_path_count 1000 -slack_max 0 -digits 1 > $reports/setup_failing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_checks -path_delay min -format end -group_path_count 1000 -slack_max 0 -digits 1 > $reports/hold_failing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set summary {}
foreach corner $corners {
  set scene [expr {$corner eq {} ? {} : [list -corner $corner]}]
  lappend summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [expr {$corner eq {} ? "SS" : $corner}] \
    [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
    [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
}
foreach line $summary {
  puts "Timing ($::env(MODE)) $line"
}
set file [open $reports/summary.txt w]
puts $file [join $summary \n]
close $file

# CLOCK TREE
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 > $reports/latency_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $reports/skew_$corner.rpt
  }
}

# AREA
# Fill and taps are left out of the cells, and SLVT is counted against its share.
if {$::env(MODE) eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set fixed_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "Area: %d cells, %.0f um2, utilisation %.1f%%, SLVT %d (%.1f%%)" $cells $cell_area \
    [expr {100 * ($cell_area + $fixed_area) / $core_area}] $slvt [expr {100.0 * $slvt / $cells}]]
}

# CONGESTION
# A global route of the placement gives the overflow to expect; it does not fail the stage.
if {$::env(MODE) eq "func" && ![info exists ::env(CLOCK_TREE_BUILT)]} {
  source flow/engine/settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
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
