source flow/common/load.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# MACROS
# Engines and memories lie inside the core, on the manufacturing grid, and apart from each other.
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend placed $name $box
}
puts "Check: [expr {[llength $placed] / 2}] macros"

# CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement ($message)"
}

# SUPPLIES
# Every supply pin, the engines' included, is on its net, and each net passes the grid check.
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
  if {[catch {check_power_grid -net $name} message]} {
    lappend failures "$name grid ($message)"
  }
}

if {[llength $failures]} {
  puts "Check failed: [join $failures {; }]"
  exit 1
}
puts "Check: macros, placement and supplies are clean"
