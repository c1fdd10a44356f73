source flow/cluster/corners.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer

# Scan paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_HOOKS)/repair_settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name master location input} {
  lassign $location x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net may not share its instance's name, or the written netlist holds two objects of one name.
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::hand_built $inst
  return $output
}

# Buffers a run of wire through the given corners, one buffer every trunk_step or less, the last at the end.
proc buffer_run {prefix input corners} {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set net [add_clock_buffer ${prefix}_$step $::trunk_buffer [point_along $corners [expr {$length * $step / $count}]] $net]
  }
  return $net
}

proc point_along {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span || $to eq [lindex $corners end]} {
      set share [expr {$span > 0 ? min(1.0, double($distance) / $span) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $span}]
  }
}

# FLOORPLAN
set engines {}
foreach position {0 1 2 3} {
  lappend engines [$block findInst u_engine$position]
}
lassign $engines engine0 engine1 engine2 engine3
set spine_x [microns [expr {([[$engine0 getBBox] xMax] + [[$engine3 getBBox] xMin]) / 2}]]
set root_y [microns [expr {([[$engine0 getBBox] yMax] + [[$engine1 getBBox] yMin]) / 2}]]
set strip_top [microns [[$engine0 getBBox] yMin]]
set top_y [expr {[microns [[$block getCoreArea] yMax]] - 1.0}]
set spine_west [expr {[microns [[$engine1 getBBox] xMax]] + $macro_halo + 1.0}]
set spine_east [expr {[microns [[$engine2 getBBox] xMin]] - $macro_halo - 2.0}]

# SINKS
# Every clock pin comes off the port's net and is sorted: the engines, the divider branch, the memories, and by
# place the registers and the clock gates of the north spine, the south spine and the south strip.
set clock_net [[$block findBTerm clk] getNet]
set divider_cells {^u_clock_(divider|mux)\.}
set regions {north south strip}
set sinks [dict create divider {}]
foreach region $regions {
  dict set sinks $region {}
  dict set sinks ${region}_gates {}
}
set memory_clocks {}
set moved {}
foreach iterm [$clock_net getITerms] {
  lappend moved $iterm
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] eq "ldpc_engine"} {
    dict set sinks $name $iterm
  } elseif {[$master isBlock]} {
    lappend memory_clocks $iterm
  } elseif {[regexp $divider_cells $name]} {
    dict lappend sinks divider $iterm
  } else {
    lassign [center [$inst getBBox]] x y
    set region [expr {$y < $strip_top ? "strip" : ($y >= $root_y ? "north" : "south")}]
    dict lappend sinks $region[expr {[string match ICG* [$master getName]] ? "_gates" : ""}] $iterm
  }
}
foreach iterm $moved {
  $iterm disconnect
}

# TRUNK
# From the northwest pin the clock runs east along the north edge, over u_engine1, to the top of the spine, and
# down the spine to its midpoint. No cell fits above the engine, so the first buffer stands at the spine's edge.
set hand_built {}
set entry [add_clock_buffer clock_trunk_0 $trunk_buffer [list $spine_west $top_y] $clock_net]
set root [buffer_run clock_trunk $entry [list [list $spine_west $top_y] [list $spine_x $top_y] [list $spine_x $root_y]]]

# H
# Both arms run from the root to the height of the engines' clock pins, where a tap beside each pin drives it.
foreach arm {north south} pair {{u_engine1 u_engine2} {u_engine0 u_engine3}} {
  set pin_y [lindex [center [[[$block findInst [lindex $pair 0]] findITerm clk] getBBox]] 1]
  set node($arm) [buffer_run clock_h_$arm $root [list [list $spine_x $root_y] [list $spine_x $pin_y]]]
  foreach engine $pair x [list $spine_west $spine_east] {
    set tap [add_clock_buffer clock_tap_$engine $engine_tap_buffer [list $x $pin_y] $node($arm)]
    [dict get $sinks $engine] connect $tap
    set tap_net($engine) $tap
  }
}

# REGISTER AND GATE TAPS
# Each region has one tap for its registers and one for its clock gates, so that a gated branch can be delayed
# apart from the registers beside it. The strip's taps hang from a run down the spine from the south node.
set strip_y [expr {$strip_top / 2.0}]
set region_node(north) [list $node(north) $spine_x [lindex [center [[$engine1 findITerm clk] getBBox]] 1]]
set region_node(south) [list $node(south) $spine_x [lindex [center [[$engine0 findITerm clk] getBBox]] 1]]
set strip_run [buffer_run clock_strip $node(south) [list [lrange $region_node(south) 1 2] [list $spine_x $strip_y]]]
set region_node(strip) [list $strip_run $spine_x $strip_y]
foreach region $regions {
  lassign $region_node($region) net x y
  set tap_net($region) [add_clock_buffer clock_tap_$region $trunk_buffer [list [expr {$x - 3.0}] $y] $net]
  set tap_net(${region}_gates) [add_clock_buffer clock_tap_${region}_gates $trunk_buffer [list [expr {$x + 3.0}] $y] $net]
}

# DIVIDER BRANCH
# The divider and the shift-mode clock mux stand beside the root on a tap of their own. They move there with the
# gates between them and the gate that feeds the divider, and the buffers that placement put on that way go.
set tap_net(divider) [add_clock_buffer clock_tap_divider $trunk_buffer [list [expr {$spine_x + 3.0}] $root_y] $root]
set divider_group {}
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $divider_cells [$inst getName]]} {
    lappend divider_group $inst
  }
}
set divider [lsearch -inline -regexp [lmap inst $divider_group {$inst getName}] {\.divided}]
set divider [$block findInst $divider]
lappend divider_group [[[[$divider findITerm D] getNet] getFirstOutput] getInst]
set queue [list [[$divider findITerm QN] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $inst in $divider_group} {
      continue
    }
    if {[regexp $divider_cells [$inst getName]]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend repair_buffers [$inst getName]
    } else {
      lappend divider_group $inst
    }
    lappend queue [[$inst findITerm Y] getNet]
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
# The way from the divider to the mux is part of the AXI clock's latency, so its cells are LVT and one size up.
set faster {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_L INVx1_ASAP7_75t_R INVx3_ASAP7_75t_L
  INVx2_ASAP7_75t_R INVx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_L}
foreach inst $divider_group {
  $inst setLocation [expr {round(($spine_x + 6.0) * $dbu)}] [expr {round($root_y * $dbu)}]
  if {[dict exists $faster [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $faster [[$inst getMaster] getName]]]
  }
}
puts "Clock tree: [llength $divider_group] divider and mux cells moved to the root, [llength $repair_buffers] buffers removed"
foreach kind [dict keys [dict filter $sinks key divider north* south* strip*]] {
  foreach iterm [dict get $sinks $kind] {
    $iterm connect $tap_net($kind)
  }
}
global_connect
detailed_placement
puts "Clock tree: [llength $hand_built] trunk, H and tap buffers placed"

# TREES BELOW THE TAPS
# The builder gets every register tap net, and every net behind a clock gate or the clock mux, which it would
# otherwise leave untouched. The divider's tap drives its two pins directly.
set tree_nets {}
foreach region $regions {
  lappend tree_nets $tap_net($region) $tap_net(${region}_gates)
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# AXI CLOCK
# Every AXI register and its spares stand in the south strip, some 250 um below the mux at the root. A buffered run
# takes the divided clock down the spine to the strip's height and east to the middle of those registers, and a
# row of leaf buffers there drives them in groups by place, one level below the run. Left to the builder, the depth
# followed the sinks' spread: two more spare flops on axi_clk took it from 4 to 6 levels and 46 ps more latency,
# and the divider branch then set the balancing aim for every other branch.
set axi_clock_net [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]
set axi_sinks {}
foreach iterm [$axi_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks [list [lindex [center [[$iterm getInst] getBBox]] 0] $iterm]
  }
}
set axi_sinks [lsort -real -index 0 $axi_sinks]
foreach sink $axi_sinks {
  [lindex $sink 1] disconnect
}
set axi_x [lindex $axi_sinks [expr {[llength $axi_sinks] / 2}] 0]
lassign [center [[$block findInst u_clock_mux.u_select] getBBox]] mux_x mux_y
set axi_entry [add_clock_buffer clock_axi_0 $trunk_buffer [list $mux_x $mux_y] $axi_clock_net]
set axi_tap [buffer_run clock_axi $axi_entry [list [list $mux_x $mux_y] [list $mux_x $strip_y] [list $axi_x $strip_y]]]
set axi_groups [expr {int(ceil([llength $axi_sinks] / double($axi_leaf_sinks)))}]
for {set group 0} {$group < $axi_groups} {incr group} {
  set members [lrange $axi_sinks [expr {$group * [llength $axi_sinks] / $axi_groups}] \
    [expr {($group + 1) * [llength $axi_sinks] / $axi_groups - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members {
    lassign [center [[[lindex $sink 1] getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set leaf [add_clock_buffer clock_axi_leaf_$group $axi_leaf_buffer \
    [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $axi_tap]
  foreach sink $members {
    [lindex $sink 1] connect $leaf
  }
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# MEMORY CLOCK PINS
# Each memory has a tap of its own on its region's node, and the balance below clocks it memory_lead ahead of the
# registers. A memory asks 50 ps of hold at every input, which the registers that feed it cannot give from a shared
# leaf without delay cells on every bit, and its write paths have setup slack to spare. The tap stands beside the
# node and a buffered run takes its clock to the macro, so the node carries no long wire. A tap at the macro hung
# that wire on the node and slowed the region's own taps.
foreach iterm $memory_clocks {
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  set region [expr {$y < $strip_top ? "strip" : ($y >= $root_y ? "north" : "south")}]
  lassign $region_node($region) region_net node_x node_y
  set suffix [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set tap_x [expr {$x < $node_x ? $node_x - 6.0 : $node_x + 6.0}]
  set tap [add_clock_buffer clock_tap_$suffix $trunk_buffer [list $tap_x $node_y] $region_net]
  $iterm connect [buffer_run clock_trunk_$suffix $tap [list [list $tap_x $node_y] [list $x $node_y] [list $x $y]]]
  set memory_pin(clock_tap_$suffix) [$inst getName]/[[$iterm getMTerm] getName]
}

# BALANCE
# The engine's view gives the delay of its own tree, whose first entry (the sharpest edge) its pin adds to the
# top's. Each branch that arrives early gets delay buffers ahead of it until it meets the latest branch.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set engine_lib [open $::env(ENGINE_LIB)]
set engine_latency 0.0
regexp {max_clock_tree_path;[^"]*"([-0-9.]+)} [read $engine_lib] -> engine_latency
close $engine_lib
puts [format "Clock tree: engine tree %.1f ps" $engine_latency]

# Register clock pins behind a net, through buffers, inverters, gates and the mux.
proc registers_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDFH|DFFH)} [$master getName]]} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Arrivals on the divided clock may count from a later edge of its own, so each is taken within its clock's period.
proc clock_arrival {pin} {
  set period [get_property [lindex [get_property $pin clocks] 0] period]
  expr {fmod([get_property $pin arrival_max_rise], $period)}
}

proc branch_arrival {branch} {
  if {[string match u_engine* $branch]} {
    return [expr {[clock_arrival [get_pins $branch/clk]] + $::engine_latency}]
  }
  set sum 0.0
  foreach pin $::branch_pins($branch) {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / max(1, [llength $::branch_pins($branch)])}
}

# Branches: each engine (its tap), each region's registers (their tap), each clock gate (its clock pin) and the
# AXI domain behind the divider (its tap).
set pads [dict create]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  dict set pads $engine clock_tap_$engine/A
}
foreach branch [concat $regions divider] {
  dict set pads $branch clock_tap_$branch/A
  set branch_pins($branch) [get_pins [registers_behind $tap_net($branch)]]
}
foreach branch [array names memory_pin] {
  dict set pads $branch $branch/A
  set branch_pins($branch) [get_pins $memory_pin($branch)]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set branch [$inst getName]
    dict set pads $branch $branch/CLK
    set branch_pins($branch) [get_pins [registers_behind [[$inst findITerm GCLK] getNet]]]
  }
}

# The latest branch sets the aim, and the memories aim memory_lead ahead of it. A delay buffer adds about
# delay_step, so a branch takes the whole number of them that brings it nearest its aim.
estimate_parasitics -placement
set arrivals [dict map {branch pad} $pads {branch_arrival $branch}]
set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
set padding 0
for {set round 0} {$round < 4} {incr round} {
  puts [format "Clock tree: round %d, %d branches from %.1f to %.1f ps, aim %.1f ps" $round [dict size $arrivals] \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $aim]
  set added 0
  dict for {branch arrival} $arrivals {
    set target [expr {[info exists memory_pin($branch)] ? $aim - $memory_lead : $aim}]
    set stages [expr {int(floor(($target - $arrival) / $delay_step + 0.5))}]
    set pad [dict get $pads $branch]
    lassign [[$block findInst [file dirname $pad]] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pad] \
        -buffer_name clock_delay -net_name clock_delay_out -location [list [microns $x] [microns $y]]
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr padding $added
  estimate_parasitics -placement
  set arrivals [dict map {branch pad} $pads {branch_arrival $branch}]
}
puts "Clock tree: $padding delay buffers"

# SHIFT CLOCK
# In shift the AXI domain takes clk at the mux's test input, straight from the divider's tap, without the way
# through the divider, its inverter and its buffer. That input gets as many delay buffers as stand for the way, so
# that the AXI registers arrive in shift as they do in function.
set divided_input [get_pins u_clock_mux.u_select/B1]
set test_input [get_pins u_clock_mux.u_select/A1]
set shift_stages [expr {int(floor(([clock_arrival $divided_input] - [clock_arrival $test_input]) / $delay_step + 0.5))}]
lassign [[$block findInst u_clock_mux.u_select] getLocation] x y
for {set stage 0} {$stage < $shift_stages} {incr stage} {
  insert_buffer -buffer_cell $delay_buffer -load_pins $test_input \
    -buffer_name clock_delay -net_name clock_delay_out -location [list [microns $x] [microns $y]]
}
puts "Clock tree: $shift_stages delay buffers at the clock mux's test input"
detailed_placement

# Nothing after this changes the hand-built trunk, the taps or their padding. The long runs are routed at double
# width and spacing, which halves their resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|h|tap|strip|delay)} [$inst getName]]} {
    set net [[[$inst findITerm Y] getNet] getName]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets $net]
    if {[regexp {^clock_(trunk|h|strip)} [$inst getName]]} {
      assign_ndr -ndr clock_trunk -net $net
    }
  }
}
assign_ndr -ndr clock_trunk -net [$clock_net getName]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree stands.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source flow/cluster/budgets.tcl
apply_port_budgets $budget_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl

# SHIFT MODE HOLD
# In shift the AXI domain takes clk through the mux, ahead of the core registers, so chain steps from AXI flops
# into core flops get hold repair under the shift constraints too.
remove_port_budgets
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl
foreach corner {SS FF} {
  puts [format "Clock tree (shift, %s): hold WNS %.1f ps" $corner [worst_slack -min -corner $corner]]
}

# FUNCTION MODE AGAIN
# Hold buffers of both modes can take setup slack, so function mode is repaired once more, without taking out
# the buffers that hold needs.
unset_case_analysis [get_ports {rst_n axi_rst_n}]
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
apply_port_budgets $budget_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl
report_port_budgets
remove_port_budgets
detailed_placement
check_placement -verbose

# RESULTS
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "Clock tree (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
dict for {branch pad} $pads {
  puts [format "Branch %-50s %6.1f ps" $branch [branch_arrival $branch]]
}
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
