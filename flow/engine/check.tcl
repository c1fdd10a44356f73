source flow/common/load.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# MACROS
# Each memory lies inside the core, on the manufacturing grid, and apart from the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend macros $name $box
}
puts "Check: [expr {[llength $macros] / 2}] macros"

# CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement ($message)"
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets are pins of the partition.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "Check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are unconnected"
}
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
