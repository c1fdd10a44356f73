source flow/common/load.tcl
source flow/common/layout_checks.tcl
read_db $::env(IN)
set block [ord::get_db_block]

# MACROS
set failures [check_macros $block]

# CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement ($message)"
}

# SUPPLIES
# Every supply pin, the engines' included, is on its net, and each net passes the grid check.
lappend failures {*}[check_supply_pins $block]
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    lappend failures "$name grid ($message)"
  }
}

if {[llength $failures]} {
  puts "Check failed: [join $failures {; }]"
  exit 1
}
puts "Check: macros, placement and supplies are clean"
