# PORT SLACK
# The slack that the partition leaves at each port under its budgets, in ps, for setup (max) or hold (min). The top
# takes it off the paths through the partition's pins, so that its own part of each path is held to the budget.
proc write_port_slack {file_name {check setup}} {
  set property [dict get {setup slack_max hold slack_min} $check]
  set file [open $file_name w]
  puts $file "port,${check}_slack"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $file [format "%s,%.1f" [get_full_name $port] $slack]
    }
  }
  close $file
}
