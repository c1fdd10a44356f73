# LIBRARIES
# Only Liberty is read, so the design links for timing alone and each partition instance takes the partition's routed
# netlist in place of its timing view.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}
read_spef $::env(TOP_SPEF)

# A netlist and parasitics of different routes leave loaded nets without parasitics, so such a net stops the run.
set out $::env(OUT)
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set file [open $out/parasitics.rpt]
set unannotated {}
foreach line [split [read $file] \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated [get_full_name $net]
  }
}
close $file
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partition's memories have a typical view only. Its own constraints derate them, and the top's name only the
# top's macros, so the same derate is set here.
set block_macros [get_lib_cells [lmap macro $::env(BLOCK_MACROS) { string cat */ $macro }]]
set_timing_derate -cell_delay -early 0.90 $block_macros
set_timing_derate -cell_delay -late 1.10 $block_macros

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $out/hold.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# CLOCK ARRIVALS
# Every edge-triggered register and memory is listed with the early and late arrival of its rising clock edge.
# Registers that make a generated clock sit on a tap of their own and are marked, so that skew can leave them out.
proc level_of {name} {
  foreach instance $::env(BLOCK_INSTANCES) {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

set registers [all_registers -edge_triggered -clock_pins]
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -flat -startpoints_only -trace_arcs all] {
      lappend generators [get_full_name $pin]
    }
  }
}

set file [open $out/clock_pins.csv w]
puts $file "pin,level,clock,early,late,kind"
set sums {}
set counts {}
foreach pin $registers {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} continue
  set level [level_of $name]
  set clocks [join [lmap clock [get_property $pin clocks] { get_name $clock }] " "]
  if {$name in $generators} {
    set kind generator
  } elseif {[get_property [get_property $pin instance] is_memory]} {
    set kind macro
  } else {
    set kind flop
  }
  puts $file [format "%s,%s,%s,%.2f,%.2f,%s" $name $level $clocks $early $late $kind]
  if {$kind eq "flop"} {
    set midway [expr {($early + $late) / 2}]
    if {[dict exists $sums $level]} {
      set midway [expr {[dict get $sums $level] + $midway}]
    }
    dict set sums $level $midway
    dict incr counts $level
  }
}
close $file

# PARTITION PORTS
# A hierarchical pin takes the arrival of its net's driver. The slack of the paths through a port is read at the
# loads on its far side, because a driver can have loads on both sides of the boundary.
proc far_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[far_loads [get_nets -quiet [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst_through {port loads side} {
  set worst {}
  foreach edge {rise fall} {
    foreach load $loads {
      set slack [get_property $load slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $port arrival_${side}_$edge]]
      }
    }
  }
  if {$worst eq ""} {
    return {"" ""}
  }
  return [lmap value $worst { format %.2f $value }]
}

set file [open $out/ports.csv w]
puts $file "instance,port,direction,mean_clock,setup_slack,setup_arrival,hold_slack,hold_arrival"
set boundary {}
foreach instance $::env(BLOCK_INSTANCES) {
  set mean [expr {[dict get $sums $instance] / [dict get $counts $instance]}]
  foreach port [get_pins $instance/*] {
    if {[llength [get_property $port clocks]]} continue
    lappend boundary $port
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set loads [far_loads [get_nets -quiet [get_full_name $port]]]
    } else {
      set loads [far_loads [get_nets -of_objects $port]]
    }
    set name [string range [get_full_name $port] [string length $instance/] end]
    puts $file [join [list $instance $name $direction [format %.2f $mean] {*}[worst_through $port $loads max] \
      {*}[worst_through $port $loads min]] ,]
  }
}
close $file

# PATHS ACROSS THE BOUNDARY
report_checks -through $boundary -path_delay max -group_path_count 20 -fields {input_pins} -digits 1 \
  > $out/boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 20 -fields {input_pins} -digits 1 \
  > $out/boundary_hold.rpt
set worst [lindex [find_timing_paths -through $boundary -path_delay max -sort_by_slack] 0]
set boundary_setup [sta::time_sta_ui [$worst slack]]
set worst [lindex [find_timing_paths -through $boundary -path_delay min -sort_by_slack] 0]
set boundary_hold [sta::time_sta_ui [$worst slack]]

# SPARE SEGMENTS
# The scan inputs of the spare flops of both levels take the last hops of every chain.
set file [open $out/spare_inputs.csv w]
puts $file "pin,setup_slack,hold_slack"
foreach pin [get_pins -quiet -hierarchical spare_*_flop_*/SI] {
  set worst {}
  foreach side {max min} {
    set least ""
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${side}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($least eq "" || $slack < $least)} {
        set least $slack
      }
    }
    lappend worst [expr {$least eq "" ? "" : [format %.2f $least]}]
  }
  puts $file [join [list [get_full_name $pin] {*}$worst] ,]
}
close $file

# SUMMARY
set file [open $out/summary.csv w]
puts $file "mode,corner,setup_wns,setup_tns,hold_wns,hold_tns,boundary_setup_wns,boundary_hold_wns"
puts $file [join [list $::env(MODE) $::env(CORNER) {*}[lmap value \
  [list $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold] { format %.1f $value }]] ,]
close $file
puts [format "Flat timing (%s, %s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps,\
 across the boundary setup %.1f ps, hold %.1f ps" \
  $::env(MODE) $::env(CORNER) $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold]
