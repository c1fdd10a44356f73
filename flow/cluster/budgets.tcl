# PORT BUDGETS
# The partition's timing view gives each port path only what the partition really takes, so the top alone would
# spend the rest of the cycle on its wires, and would let a short wire eat the hold budget. Every path through an
# engine pin is therefore given a max delay of the period less the setup slack that the partition leaves at that
# port under its budget less a margin, and a min delay of the hold slack that it leaves there. The top's part
# of the path then stays within both budgets. The exceptions belong to the layout's repair in function mode only; the
# sign-off constraints have none, and the flat port table judges the result.
proc engine_pins_with_slack {file_name} {
  set slack {}
  set file [open $file_name]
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

proc hold_pins_with_slack {} {
  if {$::env(ENGINE_PORT_HOLD_SLACK) eq ""} {
    return {}
  }
  engine_pins_with_slack $::env(ENGINE_PORT_HOLD_SLACK)
}

proc apply_port_budgets {margin} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    puts "Port budgets: the engine stand-in's arcs are its budgets"
    return
  }
  set period [get_property [get_clocks clk] period]
  set count 0
  foreach {pin slack} [engine_pins_with_slack $::env(ENGINE_PORT_SLACK)] {
    set_max_delay [expr {$period - $slack - $margin}] -through $pin
    incr count
  }
  # A min delay of D takes exactly D off the hold slack of the paths through the pin. The hold repair keeps its own
  # margin on top, so none is added here. The placed partition's abstract gives no hold slack, and the top is then
  # held to its setup budgets alone.
  set hold_count 0
  foreach {pin slack} [hold_pins_with_slack] {
    set_min_delay $slack -through $pin
    incr hold_count
  }
  puts "Port budgets: $count engine pins held to their setup budgets, $hold_count to their hold budgets"
}

proc remove_port_budgets {} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    return
  }
  foreach {pin slack} [engine_pins_with_slack $::env(ENGINE_PORT_SLACK)] {
    unset_path_exceptions -through $pin
  }
  foreach {pin slack} [hold_pins_with_slack] {
    unset_path_exceptions -through $pin
  }
}

# Worst slack through the engine pins under the budgets, for the stage's log.
proc report_port_budgets {} {
  if {$::env(ENGINE_PORT_SLACK) eq ""} {
    return
  }
  foreach check {setup hold} property {slack_max slack_min} pins [list [engine_pins_with_slack \
    $::env(ENGINE_PORT_SLACK)] [hold_pins_with_slack]] {
    if {![llength $pins]} {
      continue
    }
    set worst {}
    set worst_pin {}
    foreach {pin slack} $pins {
      set pin_slack [get_property $pin $property]
      if {[string is double -strict $pin_slack] && ($worst eq "" || $pin_slack < $worst)} {
        set worst $pin_slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "Port budgets: worst %s slack %.1f ps at %s" $check $worst $worst_pin]
  }
}
