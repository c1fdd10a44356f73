source flow/cluster/corners.tcl
source flow/common/eco.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set reports $::env(OUT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/eco_connections.csv w]
puts $log "change,instance,pin,net_before,net_after"

# TIMING
# Every mode is timed at SS and FF on extracted wires, first on the start layout and again after routing.
set scenes {func SS SS func FF FF shift SS shift_SS shift FF shift_FF}
set_mode func
set_mode shift
define_scene shift_SS -mode shift -liberty [concat $::env(LAYOUT_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB)]
define_scene shift_FF -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB_FAST)]
set_mode func
set ::clock_tree_built 1

proc time_layout {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach mode {shift func} {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  read_spef $spef
}


# Setup and hold slack in function mode at the D pin of each named register.
proc endpoint_slacks {registers} {
  set_mode func
  set slacks {}
  foreach name $registers {
    set pin [get_pins -quiet "[get_full_name [get_cells [[register $name] getName]]]/D"]
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# START LAYOUT
set start_cells [eco_cells $fill_cells]
set start_fill [eco_cells $fill_cells fill]

# Registers of release 1.0 by their RTL name, with the bit in brackets where there is one.
proc register {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set full [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $full] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_xy {inst} {
  lassign [[$inst getBBox] xMin] x
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a pin to another net and logs it.
proc rewire {iterm net} {
  global log
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts $log "rewired,[[$iterm getInst] getName],[[$iterm getMTerm] getName],$old_name,[$net getName]"
  lappend ::changed_nets $net
  if {$old ne "NULL"} {
    lappend ::changed_nets $old
  }
}

# Brackets in a new name are escaped, as in the names that the layout already holds.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  lappend ::changed_nets $net
  return $net
}

proc new_cell {master name x y} {
  global db log
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO: cell $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  puts $log "added,$name,$master,,"
  return $inst
}

# ENDPOINTS
# The registers whose inputs the ECO changes, timed on the start layout for the run record.
set endpoints {u_register_block.rresp_error u_register_block.bresp_error u_decision_checker.frozen}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend endpoints "u_register_block.s_axi_rdata\[$bit\]" "u_decision_checker.frozen_position\[$bit\]"
}
time_layout $reports/eco_start.spef
set start_timing [eco_timing $scenes]
set start_slacks [endpoint_slacks $endpoints]

set changed_nets {}
set new_cells {}

# PORT NETS
# The new register reads write-data bits 15:4 and strobe 1, which had no load in release 1.0, so each gets an input
# buffer beside its pin, as the other AXI inputs have.
# The net on the core side of a port's buffer: its output for an input port, its input for an output port.
proc port_core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    switch [[$iterm getMTerm] getIoType] {
      INPUT {return [[$buffer findITerm Y] getNet]}
      OUTPUT {return [[$buffer findITerm A] getNet]}
    }
  }
  error "ECO: port $port has no buffer"
}

set input_buffer [[lindex [[[$block findBTerm s_axi_wvalid] getNet] getITerms] 0] getInst]
set input_master [[$input_buffer getMaster] getName]
proc buffer_port {port name} {
  global block input_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port]
    $bterm connect $net
  }
  if {[llength [$net getITerms]] > 0} {
    error "ECO: port $port already has loads"
  }
  set box [$bterm getBBox]
  set buffer [new_cell $input_master $name [$box xMin] [expr {[$box yMax] + 1000}]]
  [$buffer findITerm A] connect $net
  set out [new_net "${name}_net"]
  [$buffer findITerm Y] connect $out
  lappend ::changed_nets $net
  return $out
}

dict set patch_nets write_strobe1 [buffer_port {s_axi_wstrb[1]} eco_input_wstrb1]
for {set bit 4} {$bit < 16} {incr bit} {
  dict set patch_nets "write_data\[$bit\]" [buffer_port "s_axi_wdata\[$bit\]" eco_input_wdata$bit]
}
dict set patch_nets write_valid [port_core_net s_axi_wvalid]
dict set patch_nets write_ready [port_core_net s_axi_wready]

# REGISTER BLOCK
foreach {port name} {axi_reset_n axi_reset busy_n busy read_address_held_n read_address_held
    write_address_held_n write_address_held write_data_held_n write_data_held rvalid_n rvalid_q bvalid_n bvalid_q
    write_byte0_n write_byte0} {
  dict set patch_nets $port [pin_net [register u_register_block.$name] QN]
}
foreach {port name width} {read_word_n read_word 14 write_word_n write_word 14 write_bits_n write_bits 4} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set patch_nets "$port\[$bit\]" [pin_net [register "u_register_block.$name\[$bit\]"] QN]
  }
}

# Each response register now loads the patch's output, which passes on its release 1.0 input but at FREEZE_LENGTH.
set patch_loads {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_register_block.s_axi_rdata\[$bit\]"]
  dict set patch_nets "rdata_next\[$bit\]" [pin_net $flop D]
  dict set patch_loads "rdata_patched\[$bit\]" [list [$flop findITerm D]]
}
foreach {port name} {rresp rresp_error bresp bresp_error} {
  set flop [register u_register_block.$name]
  dict set patch_nets ${port}_next [pin_net $flop D]
  dict set patch_loads ${port}_patched [list [$flop findITerm D]]
}

# BURST RING
set failed [register u_decision_checker.finish_failed]
dict set patch_nets finish_failed_n [pin_net $failed QN]
dict set patch_nets burst_open_n [pin_net [register u_burst_record.open] QN]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set patch_nets "burst_length_n\[$bit\]" [pin_net [register "u_burst_record.length\[$bit\]"] QN]
}

# FREEZE INPUTS
# finish_failed reaches the frozen and frozen_position registers through a few gate inputs that feed nothing else.
# They are found by tracing its fan-out through buffers and inverters, and each is moved to the patch's output of
# the same polarity. A gate input that feeds both the freeze and other registers stops the stage.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" || [$master isBlock]}
}

proc cone_registers {iterm} {
  set found {}
  set seen {}
  set work [list [$iterm getInst]]
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[sequential $inst]} {
      dict set found [string map {\\ {}} [$inst getName]] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getIoType] eq "INPUT"} {
          lappend work [$load getInst]
        }
      }
    }
  }
  return [dict keys $found]
}

proc freeze_inputs {net inverted} {
  set found {}
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[sequential $inst]} {
      continue
    }
    if {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[freeze_inputs [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      continue
    }
    set registers [cone_registers $load]
    set freeze [lsearch -all -inline -regexp $registers {^u_decision_checker\.frozen(_position\[[0-9]+\])?\$}]
    if {[llength $freeze] == 0} {
      continue
    }
    if {[llength $freeze] != [llength $registers]} {
      error "ECO: [$inst getName]/[[$load getMTerm] getName] feeds the freeze and [expr {[llength $registers] - [llength $freeze]}] other registers"
    }
    lappend found [list $load $inverted]
  }
  return $found
}

# finish_failed leaves its register at QN, so the net carries its complement.
set freeze_inputs [freeze_inputs [pin_net $failed QN] 1]
if {![llength $freeze_inputs]} {
  error "ECO: no gate input of the freeze reads finish_failed"
}
dict set patch_loads freeze_failure {}
dict set patch_loads freeze_failure_n {}
foreach entry $freeze_inputs {
  lassign $entry load inverted
  dict lappend patch_loads [expr {$inverted ? "freeze_failure_n" : "freeze_failure"}] $load
  puts "ECO: freeze input [[$load getInst] getName]/[[$load getMTerm] getName] ([expr {$inverted ? {complement} : {true}}])"
}

# CLOCK LEAF
# The new registers are axi_clk registers beside the register block. A buffer of their own is added beside the
# nearest ungated leaf buffer of the register block, on that buffer's input net, so that no leaf grows.
set register_x 0
set register_y 0
set register_count 0
foreach inst [$block getInsts] {
  if {[string match u_register_block.* [$inst getName]] && [sequential $inst]} {
    lassign [inst_xy $inst] x y
    incr register_x $x
    incr register_y $y
    incr register_count
  }
}
set centre [list [expr {$register_x / $register_count}] [expr {$register_y / $register_count}]]

set leaf ""
set best 0
foreach inst [$block getInsts] {
  if {![string match u_register_block.* [$inst getName]] || ![sequential $inst]} {
    continue
  }
  set driver_inst ""
  foreach iterm [[pin_net $inst CLK] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver_inst [$iterm getInst]
    }
  }
  if {$driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "ECO: [$inst getName] is not clocked from a leaf buffer"
  }
  lassign [inst_xy $driver_inst] x y
  set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  if {$leaf eq "" || $distance < $best} {
    set leaf $driver_inst
    set best $distance
  }
}
lassign [inst_xy $leaf] leaf_x leaf_y
set leaf_buffer [new_cell [[$leaf getMaster] getName] eco_freeze_length_clkbuf $leaf_x $leaf_y]
[$leaf_buffer findITerm A] connect [pin_net $leaf A]
lappend changed_nets [pin_net $leaf A]
set leaf_net [new_net clknet_eco_freeze_length]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm Y] connect $leaf_net
dict set patch_nets axi_clk $leaf_net
puts "ECO: new leaf buffer beside [$leaf getName] on [[pin_net $leaf A] getName]"

# PATCH CELLS
# The patch netlist is read line by line: one cell per statement, with named pins. Its registers take the names
# that synthesis of the patched RTL gives them, inside u_register_block, and its gates an eco_freeze_length prefix.
set patch_file [open $::env(PATCH_NETLIST)]
set patch_text [read $patch_file]
close $patch_file
set statements [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*\s+\\?[^\s(]+\s*\([^;]*\);} \
  [regsub {^.*?\);} [regsub -all {//[^\n]*} $patch_text {}] {}]]
set patch_cells {}
foreach statement $statements {
  if {![regexp {^(\S+)\s+\\?(\S+)\s*\((.*)\);$} $statement -> master name body]} {
    error "ECO: cannot read '$statement'"
  }
  if {$master eq "assign" || [$db findMaster $master] eq "NULL"} {
    error "ECO: the patch netlist has '$master', which is not a cell"
  }
  set pins [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body]
  lappend patch_cells [list $master $name $pins]
}
if {[regexp {\massign\M} $patch_text]} {
  error "ECO: the patch netlist has assignments"
}

foreach cell $patch_cells {
  lassign $cell master name pins
  if {[regexp {^(write_upper_bits|write_byte1|freeze_length)} $name]} {
    set full u_register_block.$name
  } else {
    set full eco_freeze_length.$name
  }
  set inst [new_cell $master $full [lindex $centre 0] [lindex $centre 1]]
  foreach {- pin net_name} $pins {
    if {$net_name eq ""} {
      continue
    }
    if {[dict exists $patch_nets $net_name]} {
      set net [dict get $patch_nets $net_name]
    } else {
      set net [$block findNet [escaped eco_freeze_length.$net_name]]
      if {$net eq "NULL"} {
        set net [new_net eco_freeze_length.$net_name]
      }
    }
    [$inst findITerm $pin] connect $net
    lappend changed_nets $net
  }
}

# PATCH OUTPUTS
dict for {port loads} $patch_loads {
  set net [$block findNet [escaped eco_freeze_length.$port]]
  if {$net eq "NULL"} {
    error "ECO: the patch netlist does not drive $port"
  }
  foreach load $loads {
    rewire $load $net
  }
}
foreach net [$block getNets] {
  if {[string match eco_freeze_length.* [$net getName]] && [llength [$net getITerms]] < 2} {
    error "ECO: [$net getName] has [llength [$net getITerms]] pins"
  }
}

# SCAN
# Each new register becomes its scan twin on the scan enable of the register block. They join, ordered by place,
# the chain of the register block's register nearest to them, just before that register.
set new_registers {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  lappend new_registers $twin
}
set new_cells [lmap inst $new_cells {expr {[catch {$inst getName}] ? [continue] : $inst}}]
foreach twin $new_registers {
  lappend new_cells $twin
}
puts "ECO: [llength $new_registers] scan registers added"

# PLACEMENT
# Every new cell starts at the mean of the placed pins it joins, repeated so that cells joined only to new cells
# follow their neighbours, and is then legalised with every start cell locked.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [inst_xy [$other getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

set movable [lsearch -all -inline -not -regexp [lmap inst $new_cells {$inst getName}] {^eco_input_|_clkbuf$}]
for {set round 0} {$round < 8} {incr round} {
  foreach name $movable {
    set inst [$block findInst $name]
    set mean [pin_mean $inst]
    if {[llength $mean]} {
      $inst setLocation {*}$mean
    }
  }
}

# The register block's scan-enable net already drives a buffer's worth of pins, so the new registers take a buffer
# of their own on that buffer's input net.
set scan_enable_leaf [pin_net [register u_register_block.freeze_on_failure] SE]
set scan_enable_driver ""
foreach iterm [$scan_enable_leaf getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set scan_enable_driver [$iterm getInst]
  }
}
if {$scan_enable_driver eq "" || ![string match BUF* [[$scan_enable_driver getMaster] getName]]} {
  error "ECO: the register block's scan enable does not come from a buffer"
}
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [inst_xy $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set scan_enable_buffer [new_cell BUFx4_ASAP7_75t_R eco_freeze_length_scan_enable_buf \
  [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]]
[$scan_enable_buffer findITerm A] connect [pin_net $scan_enable_driver A]
lappend changed_nets [pin_net $scan_enable_driver A]
set scan_enable [new_net eco_freeze_length_scan_enable]
[$scan_enable_buffer findITerm Y] connect $scan_enable
lassign $centre centre_x centre_y
set anchor ""
foreach inst [$block getInsts] {
  if {![string match u_register_block.* [$inst getName]] || ![sequential $inst] || [lsearch $new_registers $inst] >= 0} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [inst_xy $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
  }
}
lassign [inst_xy $anchor] here_x here_y
set chain_net [pin_net $anchor SI]
set remaining $new_registers
set order {}
while {[llength $remaining]} {
  set nearest ""
  foreach inst $remaining {
    lassign [inst_xy $inst] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  lassign [inst_xy $nearest] here_x here_y
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}
set previous $chain_net
foreach inst $order {
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $previous
  lappend changed_nets $previous
  set previous [pin_net $inst QN]
}
lappend changed_nets $scan_enable
rewire [$anchor findITerm SI] $previous
puts "ECO: [llength $order] registers join the chain before [$anchor getName]"

remove_fillers
eco_legalise $start_cells
lassign [eco_write_changes $start_cells [eco_cells $fill_cells] $reports/eco_changes.csv] counts changed
dict for {kind count} $counts {
  puts "ECO: $count $kind"
}
if {[dict get $counts moved] || [dict get $counts resized] || [dict get $counts removed]} {
  error "ECO: a start cell moved, changed or went"
}

# ROUTING
# The wires of every net whose pins changed are destroyed and routed again; no other net is touched.
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_nets] nets to route"
close $log
global_route -start_incremental
global_route -end_incremental
set rerouted [eco_route_in_detail $reports/eco_drc.rpt $route_time_limit]

time_layout $reports/eco_route.spef
set routed_timing [eco_timing $scenes]

# REPAIR
# Only the new cells and nets may change: every start cell and net is untouchable, so the repair can size a new
# cell or buffer a new net, but never resizes, moves or removes a cell of release 1.0. Setup is repaired up to the
# start layout's worst slack where that is above the stage's margin, so that the ECO does not lower the top's worst
# setup slack where new cells can avoid it.
set start_worst 0
foreach {mode corner scene} $scenes {
  lassign [dict get $start_timing "$mode $corner"] setup
  set start_worst [expr {$start_worst == 0 ? $setup : min($start_worst, $setup)}]
}
set setup_target [expr {max($setup_margin, floor($start_worst))}]
set repairs {}
if {[eco_worst $scenes max] < $setup_target || [eco_worst $scenes min] < $hold_margin} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
  unset_dont_touch [get_nets [lmap net $changed_nets {$net getName}]]
  global_route -start_incremental
  if {[eco_worst $scenes max] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning
    lappend repairs "setup to $setup_target ps"
  }
  if {[eco_worst $scenes min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    lappend repairs hold
  }
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]
  remove_fillers
  eco_legalise $start_cells
  set repaired [lindex [eco_write_changes $start_cells [eco_cells $fill_cells] $reports/eco_changes.csv] 1]
  eco_unroute_cells [lsearch -all -inline -not -regexp $repaired {^u_register_block\.(write_upper_bits|write_byte1|freeze_length)}]
  global_route -end_incremental
  eco_route_in_detail $reports/eco_drc.rpt $route_time_limit
}
puts "ECO: repaired [expr {[llength $repairs] ? [join $repairs {, }] : {nothing}}]"
lassign [eco_write_changes $start_cells [eco_cells $fill_cells] $reports/eco_changes.csv] counts changed
dict for {kind count} $counts {
  puts "ECO: $count $kind after repair"
}
if {[dict get $counts moved] || [dict get $counts resized] || [dict get $counts removed]} {
  error "ECO: the repair moved, changed or removed a start cell"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set fill_changed [expr {[eco_cells $fill_cells fill] ne $start_fill}]
if {$fill_changed} {
  lappend rerouted {*}[eco_route_in_detail $reports/eco_drc.rpt $route_time_limit]
}

# FINAL
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $reports/final.odb
write_def $reports/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $reports/final.v


# RESULT
time_layout $reports/eco_final.spef
set final_timing [eco_timing $scenes]
foreach {mode corner scene} $scenes {
  lassign [dict get $routed_timing "$mode $corner"] setup_routed hold_routed
  lassign [dict get $final_timing "$mode $corner"] setup hold
  puts [format "ECO (%s, %s): setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $mode $corner \
    $setup_routed $setup $hold_routed $hold]
}
report_checks -path_delay max -through [get_pins eco_freeze_length.*/*] -format full_clock_expanded \
  -scene SS > $reports/eco_paths_setup.rpt
report_checks -path_delay min -through [get_pins eco_freeze_length.*/*] -format full_clock_expanded \
  -scene FF > $reports/eco_paths_hold.rpt
puts "ECO: slew, capacitance and fanout violations [dict get $final_timing electrical]"

set final_slacks [endpoint_slacks $endpoints]
set file [open $reports/eco_endpoints.csv w]
puts $file "register,setup_start_ps,setup_eco_ps,hold_start_ps,hold_eco_ps"
foreach name $endpoints {
  lassign [dict get $start_slacks $name] setup_start hold_start
  lassign [dict get $final_slacks $name] setup_eco hold_eco
  puts $file [format "%s,%.1f,%.1f,%.1f,%.1f" $name $setup_start $setup_eco $hold_start $hold_eco]
}
close $file
foreach {mode corner scene} $scenes {
  lassign [dict get $start_timing "$mode $corner"] setup_start hold_start
  lassign [dict get $final_timing "$mode $corner"] setup hold
  puts [format "ECO (%s, %s) against the start: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $mode $corner \
    $setup_start $setup $hold_start $hold]
}
