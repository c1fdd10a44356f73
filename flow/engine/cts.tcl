source flow/common/load.tcl
source flow/engine/settings.tcl
source flow/engine/constraints.tcl
read_db $::env(IN)
read_repair_constraints
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $cell_padding -right $cell_padding
source $::env(LAYOUT_HOOKS)/repair_settings.tcl
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would put the memories on a tree of their own. Their clock
# pins come off the clock net for the build and get a branch of their own after
# it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

# TREE
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# The memories get a branch of their own from the root buffer: a buffer beside
# the root drives one buffer beside each memory's clock pins. They are then
# clocked well ahead of the registers, which spares hold buffers at their
# inputs, and their paths have setup to spare. The register tree gains one pin
# on the root net and is otherwise left as it was balanced.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}
set count 0
set branch_inputs {}
dict for {memory pins} $memories {
  set names {}
  foreach iterm $pins {
    $iterm connect $root_net
    lappend names [$memory getName]/[[$iterm getMTerm] getName]
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $names] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name memory_clock_$count -net_name memory_clock_$count]
  lappend branch_inputs [get_pins -of_objects $buffer -filter "direction == input"]
  incr count
}
lassign [$root getLocation] x y
insert_buffer -buffer_cell $clock_root -load_pins $branch_inputs \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
  -buffer_name memory_clock_root -net_name memory_clock_root
puts "Clock tree: [llength $memory_clocks] memory clock pins on $count buffers of their own"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree
# stands, which is read on estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_repair_constraints
estimate_parasitics -placement
foreach corner {SS FF} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

# REPAIR
# Repair takes LVT and RVT cells; SLVT serves the tree alone. The clock gates
# keep the sizes that the tree was balanced with.
set_dont_use *_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(LAYOUT_HOOKS)/engine/hold_repair.tcl
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "Clock tree (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach corner {SS FF} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
