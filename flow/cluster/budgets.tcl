# PORT BUDGETS
# The partition's timing view gives each port path only what the partition really takes, so the top alone would
# spend the rest of the cycle on its wires. Every path through an engine pin is therefore given a max delay of the
# period less the slack that the partition leaves at that port under its budget, less a margin. The top's part of
# the path then stays within the budget. The exceptions belong to the layout's repair in function mode only; the
# sign-off constraints have none, and the flat port table judges the result.
proc engine_pins_with_slack {} {
  set slack {}
  set file [open $::env(ENGINE_PORT_SLACK)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] port value
    dict set slack $port $value
  }
  close $file
  set pins {}
  foreach engine [get_cells -filter "ref_name == $::env(ENGINE_TOP)"] {
    set prefix "[get_full_name $engine]/"
    foreach pin [get_pins -of_objects $engine] {
      set port [string range [get_full_name $pin] [string length $prefix] end]
      if {[dict exists $slack $port]} {
        lappend pins $pin [dict get $slack $port]
      }
    }
  }
  return $pins
}

proc apply_port_budgets {margin} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    puts "Port budgets: the engine stand-in's arcs are its budgets"
    return
  }
  set period [get_property [get_clocks clk] period]
  set count 0
  foreach {pin slack} [engine_pins_with_slack] {
    set_max_delay [expr {$period - $slack - $margin}] -through $pin
    incr count
  }
  puts "Port budgets: $count engine pins held to their budgets"
}

proc remove_port_budgets {} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    return
  }
  foreach {pin slack} [engine_pins_with_slack] {
    unset_path_exceptions -through $pin
  }
}

# Worst slack through the engine pins under the budgets, for the stage's log.
proc report_port_budgets {} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    return
  }
  set worst {}
  set worst_pin {}
  foreach {pin slack} [engine_pins_with_slack] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && ($worst eq "" || $pin_slack < $worst)} {
      set worst $pin_slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Port budgets: worst slack %.1f ps at %s" $worst $worst_pin]
}
