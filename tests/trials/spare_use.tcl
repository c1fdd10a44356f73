# Trial of a metal-only change that uses spare flops: two bank flops from the middle of a chain's spare segment become
# a 2-bit register, with D on the next states of two register-block flops, and move in metal to the front of their
# segment, right after the last functional flop. The netlist is written to OUT as a DEF and a Verilog netlist for the
# equivalence check, the spare check and the scan flush; placement and wires are not brought up to date.
read_db $::env(IN)
source flow/common/scan_chains.tcl
source flow/cluster/engine_chains.tcl
set block [ord::get_db_block]

# CHAIN ORDER
# The scan elements of chain k from scan_in[k] to scan_out[k], traced back from the port through repeaters.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc chain_elements {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  while {[set driver [chain_driver $net]] ne {}} {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$pin eq "QN"} {
      set elements [linsert $elements 0 [$inst getName]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $pin -> engine_chain]} {
      set elements [linsert $elements 0 [$inst getName]]
      set net [[$inst findITerm "scan_in\[$engine_chain\]"] getNet]
    } else {
      error "chain $chain passes [$inst getName]/$pin"
    }
  }
  return $elements
}

# SPARES TO USE
# The first chain whose segment has at least two bank flops behind its first spare.
set chosen {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set elements [chain_elements $chain]
  set first [lsearch -glob $elements spare_*]
  set banks {}
  foreach name [lrange $elements [expr {$first + 1}] end] {
    if {[string match spare_bank*_flop_* $name]} {
      lappend banks $name
    }
  }
  if {[llength $banks] >= 2} {
    set chosen $chain
    set used [lrange $banks 0 1]
    break
  }
}
if {$chosen eq {}} {
  error "no chain has two bank flops behind the front of its spare segment"
}
puts "Trial: chain $chosen, spare segment [lrange $elements $first end]"
puts "Trial: [join $used { and }] become a 2-bit register"
set names [open $::env(OUT)/used.txt w]
puts $names [join $used]
close $names

# REGISTER
# D of each used flop moves off its tie onto the next state of a register-block flop on the same clock.
set sources {}
foreach inst [$block getInsts] {
  if {[string match u_register_block.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend sources [$inst getName]
  }
}
set sources [lrange [lsort -dictionary $sources] 0 1]
foreach name $used source $sources {
  set data [[$block findInst $name] findITerm D]
  set tie [$data getNet]
  $tie setDoNotTouch 0
  $data disconnect
  $tie setDoNotTouch 1
  $data connect [[[$block findInst $source] findITerm D] getNet]
  puts "Trial: $name/D on the net of $source/D"
}

# SEGMENT
# The used flops follow the last functional flop, and the unused spares keep their order behind them. With
# TRIAL_MOVE = 0 the used flops stay where they were, as the change would be without the move.
if {[info exists ::env(TRIAL_MOVE)] && !$::env(TRIAL_MOVE)} {
  write_def $::env(OUT)/final.def
  write_verilog $::env(OUT)/final.v
  exit
}
set front [lindex $elements [expr {$first - 1}]]
set order [concat $used [lsearch -all -inline -not -regexp [lrange $elements $first end] "^([join $used |])$"]]
set previous [output_net [$block findInst $front] QN]
foreach name $order {
  join_scan_input [[$block findInst $name] findITerm SI] $previous
  set previous [output_net [$block findInst $name] QN]
}
set end [chain_end $chosen]
join_scan_input $end $previous
puts "Trial: chain $chosen now ends [concat [list $front] $order]"

write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
