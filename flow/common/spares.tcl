# Spare cells for metal-only changes, created after global placement and before the location stitch.

# GROUP CONTENTS
# Each entry is a type, its cell and how many a group holds. A grid group serves any small fix; a bank group near
# the register block serves a new register.
set spare_group_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao21 AO21x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_bank_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 2
  flop SDFHx1_ASAP7_75t_R 8
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

proc spare_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Logic cells as placed: name, centre x and y in um. Taps, caps, fill and macros are left out.
proc spare_placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $cells
}

# The standard-cell area as points: the centres of the 2 um bins that a row covers, outside the hard blockages
# around the macros. Cells that later stages add, such as clock and hold buffers, can only stand there.
proc spare_points {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
      set box [$blockage getBBox]
      lappend blocked [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
        [spare_microns [$box yMax]]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
        [spare_microns [$box yMax]]]
    }
  }
  set bins [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([spare_microns [$box yMin]] + [spare_microns [$box yMax]]) / 2.0}]
    set bin_y [expr {int(floor($y / 2.0))}]
    for {set bin_x [expr {int(floor([spare_microns [$box xMin]] / 2.0))}]} {$bin_x * 2.0 < [spare_microns [$box xMax]]} {incr bin_x} {
      set x [expr {max([spare_microns [$box xMin]], min([spare_microns [$box xMax]], ($bin_x + 0.5) * 2.0))}]
      set free 1
      foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set free 0
          break
        }
      }
      if {$free} {
        dict set bins $bin_x,$bin_y 1
      }
    }
  }
  set points {}
  foreach bin [dict keys $bins] {
    lassign [split $bin ,] column row
    lappend points [list [expr {($column + 0.5) * 2.0}] [expr {($row + 0.5) * 2.0}]]
  }
  return $points
}

# Index of the nearest site to each point, and the farthest point with its distance.
proc spare_assign {points sites} {
  set owners {}
  set worst -1.0
  set far {}
  foreach point $points {
    lassign $point x y
    set best 0
    set closest 1e9
    set index 0
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$distance < $closest} {
        set closest $distance
        set best $index
      }
      incr index
    }
    lappend owners $best
    if {$closest > $worst} {
      set worst $closest
      set far $point
    }
  }
  list $owners $worst $far
}

# The middle of a set of points' bounding box, moved onto the nearest of them so that it stands in a row.
proc spare_centre {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set best {}
  set closest 1e9
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $closest} {
      set closest $distance
      set best $point
    }
  }
  return $best
}

# Group sites. The core is cut into the fewest tiles of at most the pitch a side whose corners lie within the reach
# of their centre, and each tile that holds row area takes a site in the middle of it. A site is added at the
# farthest point while any lies beyond the reach, and a site goes again where the others reach all its points.
proc spare_sites {pitch reach} {
  set points [spare_points]
  set core [[ord::get_db_block] getCoreArea]
  set x0 [spare_microns [$core xMin]]
  set y0 [spare_microns [$core yMin]]
  set core_width [expr {[spare_microns [$core xMax]] - $x0}]
  set core_height [expr {[spare_microns [$core yMax]] - $y0}]
  set fewest {}
  set first [expr {int(ceil($core_width / $pitch))}]
  for {set columns $first} {$columns < $first + 8} {incr columns} {
    set width [expr {$core_width / $columns}]
    if {$width / 2.0 >= $reach} {
      continue
    }
    set height [expr {min($pitch, 2.0 * sqrt($reach * $reach - $width * $width / 4.0))}]
    set rows [expr {int(ceil($core_height / $height))}]
    if {$fewest eq {} || $columns * $rows < [lindex $fewest 0] * [lindex $fewest 1]} {
      set fewest [list $columns $rows]
    }
  }
  lassign $fewest columns rows
  set width [expr {$core_width / $columns}]
  set height [expr {$core_height / $rows}]

  set tiles [dict create]
  foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
    set row [expr {min($rows - 1, int(($y - $y0) / $height))}]
    dict lappend tiles [format %03d,%03d $row $column] $point
  }
  set sites {}
  foreach tile [lsort [dict keys $tiles]] {
    lappend sites [spare_centre [dict get $tiles $tile]]
  }

  lassign [spare_assign $points $sites] owners worst far
  while {$worst > $reach} {
    lappend sites $far
    lassign [spare_assign $points $sites] owners worst far
  }

  set index 0
  while {$index < [llength $sites]} {
    lassign [spare_assign $points $sites] owners worst far
    set others [lreplace $sites $index $index]
    set covered 1
    foreach point $points owner $owners {
      if {$owner != $index} {
        continue
      }
      lassign $point x y
      set closest 1e9
      foreach site $others {
        set closest [expr {min($closest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
      }
      if {$closest > $reach} {
        set covered 0
        break
      }
    }
    if {$covered} {
      set sites $others
    } else {
      incr index
    }
  }
  lassign [spare_assign $points $sites] owners worst far
  puts [format "Spares: %d sites from %d tiles of %.1f x %.1f um, farthest row area %.1f um from a site" \
    [llength $sites] [dict size $tiles] $width $height $worst]
  return $sites
}

# The clock of a site's neighbourhood: the root of the clock that most of the nearest registers take, through
# any clock gate. roots maps each ungated clock net to itself.
proc spare_local_clock {x y roots count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    lappend flops [list [expr {hypot([spare_microns $fx] - $x, [spare_microns $fy] - $y)}] $inst]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $flops] 0 [expr {$count - 1}]] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    for {set step 0} {$step < 8 && ![dict exists $roots [$net getName]]} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set gate [$driver getInst]
      set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
      set net [[$gate findITerm $input] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {[dict exists $roots [$net getName]]} {
      dict incr votes [$net getName]
    }
  }
  set best {}
  set most 0
  dict for {name votes_for} $votes {
    if {$votes_for > $most} {
      set best $name
      set most $votes_for
    }
  }
  if {$best eq {}} {
    error "Spares: no register near ($x, $y) takes any of the clocks [dict keys $roots]"
  }
  return [$block findNet $best]
}

# One group: its cells in a row from the site, inputs on its own tie cell, flops on the scan enable and the clock.
proc spare_group {name contents x y clock scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] spare_${name}_tie_0]
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {type master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${type}_$index]
      if {$type eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  # The cells stand in a block of short rows centred on the site, and legalisation moves them into the free sites
  # around it.
  set row_width [expr {round(2.4 * $dbu)}]
  set row_height [[[lindex $cells 0] getMaster] getHeight]
  set rows {}
  set row {}
  set used 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $cell_width > $row_width} {
      lappend rows [list $used $row]
      set row {}
      set used 0
    }
    lappend row $inst
    incr used $cell_width
  }
  lappend rows [list $used $row]
  set bottom [expr {round($y * $dbu) - [llength $rows] * $row_height / 2}]
  foreach entry $rows {
    lassign $entry used row
    set left [expr {round($x * $dbu) - $used / 2}]
    foreach inst $row {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr bottom $row_height
  }
  return [llength $cells]
}

# The net that the scan flops' SE pins share, behind the port's buffer.
proc spare_scan_enable {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [[$inst findITerm SE] getNet]
    }
  }
  error "Spares: no scan flop to take the scan enable from"
}

# Places the grid groups over the rows and returns how many cells were added.
proc insert_spare_grid {pitch reach roots} {
  set scan_enable [spare_scan_enable]
  set sites [spare_sites $pitch $reach]
  set added 0
  set index 0
  set clocks [dict create]
  foreach site $sites {
    lassign $site x y
    set clock [spare_local_clock $x $y $roots 16]
    dict incr clocks [$clock getName]
    incr added [spare_group [format g%02d $index] $::spare_group_cells $x $y $clock $scan_enable]
    incr index
  }
  dict for {clock groups} $clocks {
    puts "Spares: $groups grid groups on $clock"
  }
  return $added
}

# Places count bank groups side by side around the centre of the cells whose names match pattern.
proc insert_spare_bank {pattern count clock} {
  set scan_enable [spare_scan_enable]
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach cell [spare_placed_cells] {
    lassign $cell name x y
    if {[string match $pattern $name]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr members
    }
  }
  if {!$members} {
    error "Spares: no placed cell matches $pattern"
  }
  set x [expr {$sum_x / $members}]
  set y [expr {$sum_y / $members}]
  set added 0
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index - ($count - 1) / 2.0) * 2.0}]
    incr added [spare_group bank$index $::spare_bank_cells $x [expr {$y + $offset}] $clock $scan_enable]
  }
  puts [format "Spares: %d bank groups at (%.1f, %.1f) um beside %d cells of %s, on %s" $count $x $y $members \
    $pattern [$clock getName]]
  return $added
}
