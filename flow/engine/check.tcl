source flow/common/load.tcl
source flow/common/layout_checks.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
set failures [check_macros $block]

# CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement ($message)"
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets are pins of the partition.
lappend failures {*}[check_supply_pins $block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend failures "$name has no pin"
    continue
  }
  with_output_to_variable grid_log { catch {check_power_grid -net $name} }
  puts $grid_log
  if {[regexp -nocase {unconnected|not connected|floating} $grid_log]} {
    lappend failures "$name grid has unconnected parts"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, inverters and SI
# pins to its scan_out port, and every scan flop lies on exactly one chain.
proc next_on_chain {net} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
      set found [next_on_chain [[$inst findITerm Y] getNet]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

set chained 0
set seen {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set length 0
  set step [next_on_chain [$port getNet]]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[dict exists $seen [$inst getName]]} {
      lappend failures "chain $chain runs into [$inst getName] again"
      break
    }
    dict set seen [$inst getName] $chain
    incr length
    set step [next_on_chain [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    lappend failures "chain $chain ends at '$step' after $length flops"
  }
  puts "Check: chain $chain has $length flops"
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  lappend failures "[expr {$flops - $chained}] of $flops scan flops are on no chain"
}

if {[llength $failures]} {
  puts "Checks failed: [join $failures {; }]"
  exit 1
}
puts "Checks passed"
