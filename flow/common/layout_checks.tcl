# MACRO PLACEMENT
# Every block instance is placed inside the core, on the manufacturing grid, and apart from the others.
proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set failures {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend failures "$name is not placed"
    }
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
  return $failures
}

# SUPPLY PINS
# Every supply pin of every instance is on a net of its own kind.
proc check_supply_pins {block} {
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
    return [list "$floating supply pins are unconnected"]
  }
  return {}
}
