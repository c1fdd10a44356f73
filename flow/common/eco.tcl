# Cells of the block by name, each with its master and lower-left corner in um. Fill is kept apart, since it only
# follows the cells.
proc eco_cells {fill_cells {kind cells}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($master in $fill_cells) != ($kind eq "fill")} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list $master [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]]]
  }
  return $cells
}

# Writes one line per changed cell, and returns the count of each kind of change and the names of the cells that
# are new, resized or moved. A cell that was resized and moved counts as resized.
proc eco_write_changes {before after file} {
  set counts {added 0 removed 0 resized 0 moved 0}
  set names {}
  set out [open $file w]
  puts $out "change,instance,master_before,master_after,x_before,y_before,x_after,y_after"
  dict for {name cell} $after {
    lassign $cell master x y
    if {![dict exists $before $name]} {
      puts $out "added,$name,,$master,,,$x,$y"
      dict incr counts added
      lappend names $name
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {$master ne $old_master} {
      set change resized
    } elseif {$x != $old_x || $y != $old_y} {
      set change moved
    } else {
      continue
    }
    puts $out "$change,$name,$old_master,$master,$old_x,$old_y,$x,$y"
    dict incr counts $change
    lappend names $name
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lassign $cell master x y
      puts $out "removed,$name,$master,,$x,$y,,"
      dict incr counts removed
    }
  }
  close $out
  return [list $counts $names]
}

# New, resized and moved cells alone are legalised: every other cell is locked around the placer.
proc eco_legalise {before} {
  set after [eco_cells {}]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Destroys the wires of every signal net on a pin of the named cells, and returns those nets.
proc eco_unroute_cells {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Signal nets with two or more pins and no wire, which the next detailed route has to wire.
proc eco_unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Worst slack over every scene, on the setup (max) or hold (min) side.
proc eco_worst {scenes side} {
  set worst {}
  foreach {mode corner scene} $scenes {
    set slack [worst_slack -$side -scene $scene]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold repair can leave a few ends below the limit. Each gets a buffer of its own in front of its pin; returns
# how many.
proc eco_pad_hold {scenes cell limit} {
  set pins {}
  foreach {mode corner scene} $scenes {
    foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000 -endpoint_path_count 1 \
        -scene $scene] {
      dict set pins [get_full_name [get_property $path endpoint]] 1
    }
  }
  foreach pin [dict keys $pins] {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
  return [dict size $pins]
}

# Worst setup and hold slack of each scene, with the count of slew, capacitance and fanout violations.
proc eco_timing {scenes} {
  set figures {}
  foreach {mode corner scene} $scenes {
    dict set figures "$mode $corner" [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  dict set figures electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $figures
}

# A route that leaves violations stops the stage. The router can stop on a pin without an access point (DRT-1231)
# of a net that the ECO never touched; the wires of each net that its message names are then destroyed too, and
# the route is run again. Returns the nets so unrouted.
proc eco_route_in_detail {report time_limit} {
  set block [ord::get_db_block]
  set extra {}
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1} message]} {
      break
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:()']+/[^\s,;:()']+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {$round > 3 || ![string match *DRT-1231* $message] || ![dict size $nets]} {
      error $message
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend extra $name
    }
    puts "ECO: route stopped on pins without access, [dict size $nets] more nets unrouted"
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "ECO: route left $violations violations"
  if {$violations > 0} {
    exit 1
  }
  return $extra
}

# The stage's record: what changed, and the worst slack of each mode and corner before and after. A mode or corner
# that the ECO takes below zero, or any new slew, capacitance or fanout violation, stops the stage.
proc eco_summary {scenes counts rerouted fill_changed before after} {
  set changes 0
  foreach kind {added removed resized moved} {
    incr changes [dict get $counts $kind]
  }
  if {$changes == 0 && $rerouted == 0} {
    puts "ECO: no change"
  } else {
    puts [format "ECO: %d added, %d removed, %d resized, %d moved, %d nets rerouted" [dict get $counts added] \
      [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $rerouted]
  }
  if {$fill_changed} {
    puts "ECO: fill differs from the routed layout's"
  }

  set failures {}
  foreach {mode corner scene} $scenes {
    lassign [dict get $before "$mode $corner"] setup_before hold_before
    lassign [dict get $after "$mode $corner"] setup_after hold_after
    puts [format "ECO (%s, %s): setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $mode $corner \
      $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after < 0 && $setup_after < $setup_before} {
      lappend failures "setup ($mode, $corner)"
    }
    if {$hold_after < 0 && $hold_after < $hold_before} {
      lappend failures "hold ($mode, $corner)"
    }
  }
  lassign [dict get $before electrical] slew cap fanout
  lassign [dict get $after electrical] new_slew new_cap new_fanout
  puts "ECO: slew, capacitance and fanout violations $slew, $cap, $fanout -> $new_slew, $new_cap, $new_fanout"
  if {$new_slew > $slew || $new_cap > $cap || $new_fanout > $fanout} {
    lappend failures "slew, capacitance or fanout"
  }
  if {[llength $failures]} {
    puts "ECO: worse than the routed layout in [join $failures {, }]"
    exit 1
  }
}
