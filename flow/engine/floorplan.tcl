source flow/common/load.tcl
source flow/engine/settings.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

# OUTLINE
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(TRACKS_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# POSTERIOR MACROS
# The seven bit planes form one column on the west edge, mirrored so that their
# pins face the lanes.
set posterior [instances_of fakeregfile_64x64]
lassign [macro_size [lindex $posterior 0]] width height
set pitch [expr {ceil($height / $macro_grid_y) * $macro_grid_y}]
set column [expr {[llength $posterior] * $pitch}]
set y [snap [expr {($die_height - $column) / 2}] $macro_grid_y]
foreach name $posterior {
  place_macro -macro_name $name -location [list $core_margin $y] -orientation MY -exact
  set y [expr {$y + $pitch}]
}

# CHECK-MESSAGE AND RECORD MACROS
# They stand beside the link strip on the spine side, pins facing the lanes: the
# check-message memory of bits 255:0 below the middle, the record in the middle
# and the memory of bits 511:256 above it, in the order of the hand-off pins.
set check_low [lsearch -all -inline [instances_of fakeram7_64x256] $check_low_pattern]
set check_high [lsearch -all -inline -not [instances_of fakeram7_64x256] $check_low_pattern]
set record [instances_of fakeram7_256x32]
set east [expr {$core_right - $link_strip}]
set stack [concat $check_low $record $check_high]
set stack_height 0.0
foreach name $stack {
  lassign [macro_size $name] width height
  set stack_height [expr {$stack_height + ceil($height / $macro_grid_y) * $macro_grid_y}]
}
set y [snap [expr {($die_height - $stack_height) / 2}] $macro_grid_y]
foreach name $stack {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list [snap [expr {$east - $width}] $macro_grid_x] $y] -orientation R0 -exact
  set y [expr {$y + ceil($height / $macro_grid_y) * $macro_grid_y}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# LINK REGISTERS
# The hand-off registers are held in a region along the spine edge, next to
# their pins, so that every link bit is registered at the port. They are found
# from the ports, through the buffers and inverters of synthesis and, on the
# input side, through a gate that feeds register D pins alone, which is how a
# synchronous reset reaches hin_start's register.
proc only_register_data {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

proc port_registers {port} {
  set forward [expr {[$port getIoType] eq "INPUT"}]
  set found {}
  set nets [list [$port getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential]} {
          if {$pin eq "D" || $pin eq "QN"} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          if {$forward && $pin eq "A"} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {!$forward && $pin eq "Y"} {
            lappend next [[$inst findITerm A] getNet]
          }
        } elseif {$forward && [[$iterm getMTerm] getIoType] eq "INPUT" && [$inst findITerm Y] ne "NULL"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [only_register_data $output]} {
            lappend next $output
          }
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $found
}

set strip [odb::dbRegion_create $block link_strip]
odb::dbBox_create $strip [expr {round(($core_right - $link_region) * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set link_registers [odb::dbGroup_create $strip link_registers]
set count 0
foreach port [$block getBTerms] {
  if {[regexp {^h(in|out)_} [$port getName]]} {
    foreach inst [port_registers $port] {
      if {[$inst getGroup] eq "NULL"} {
        $link_registers addInst $inst
        incr count
      }
    }
  }
}
puts "Floorplan: $count hand-off registers held at the spine edge"

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PIN EDGES
# Every pin of the spine-side macros is on M4 on their west edge. The read data
# turns there to cross back over the macros to the hand-off registers, and much
# of it runs down the edge and around the corner next to the read pins. Cells
# keep to a low density in a band beyond the halo and in front of that corner of
# each check-message memory, so that the turns find tracks. A blockage may
# cover no tap or row-end cap, so each area stops short of them.
proc first_fixed_cell {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first $x2
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    if {$left > $x1 && $left < $first && [$box yMax] / double($dbu) > $y1 && [$box yMin] / double($dbu) < $y2} {
      set first $left
    }
  }
  return $first
}

proc sparse_area {x1 y1 x2 y2} {
  global pin_band_density
  set first [first_fixed_cell $x1 $y1 $x2 $y2]
  if {$first < $x2} {
    set x2 [expr {$first - 0.108}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $pin_band_density
}

# Whether the read data pins of a macro lie in its lower half.
proc reads_below_middle {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0}
}

set row_height 0.27
foreach name $stack {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set bottom [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set top [expr {[$box yMax] / double($dbu) + $macro_halo}]
  sparse_area [expr {$edge - $pin_band}] $bottom $edge $top
  if {$name ni [concat $check_low $check_high]} {
    continue
  }
  if {[reads_below_middle $inst]} {
    sparse_area [expr {$edge - $pin_band}] [expr {$bottom - $row_height - $pin_corner}] \
      [expr {$edge + $pin_corner}] [expr {$bottom - $row_height}]
  } else {
    sparse_area [expr {$edge - $pin_band}] [expr {$top + $row_height}] \
      [expr {$edge + $pin_corner}] [expr {$top + $row_height + $pin_corner}]
  }
}

# PINS
# Every port is on the east edge. Bit i of hin_data and hout_data stand side by
# side, in the same order for all 512 bits from south to north, and pairs
# alternate between M4 and M6. The middle of the edge holds clk and the ports
# that are not data.
proc track_y {layer y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  expr {($first + round(($y * $dbu - $first) / $step) * $step) / double($dbu)}
}

proc pin_at {port layer y} {
  place_pin -pin_name $port -layer $layer -location [list $::die_width [track_y $layer $y]] -force_to_die_boundary
}

set middle [expr {$die_height / 2}]
set bits [llength [get_ports hin_data*]]
set half [expr {$bits / 2}]
set low_end [expr {$middle - $control_window / 2}]
set high_start [expr {$middle + $control_window / 2}]
set edge_start [expr {$core_margin + 1.0}]
set pair_pitch [expr {($low_end - $edge_start) / $half}]
for {set bit 0} {$bit < $bits} {incr bit} {
  if {$bit < $half} {
    set y [expr {$edge_start + $bit * $pair_pitch}]
  } else {
    set y [expr {$high_start + ($bit - $half) * $pair_pitch}]
  }
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  pin_at "hin_data\[$bit\]" $layer $y
  pin_at "hout_data\[$bit\]" $layer [expr {$y + $pair_pitch / 2}]
}

set controls {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^h(in|out)_data} $name] && $name ne "clk"} {
    lappend controls $name
  }
}
set controls [lsort -dictionary $controls]
set step [expr {$control_window / ([llength $controls] + 2)}]
set y [expr {$low_end + $step}]
foreach name $controls {
  if {abs($y - $middle) < $step / 2} {
    set y [expr {$y + $step}]
  }
  pin_at $name M4 $y
  set y [expr {$y + $step}]
}
pin_at clk M4 $middle

# UTILISATION
# The outline is sized for 54% at sign-off: the swapped scan flops, and 15% more
# cell area for hold buffers, the clock tree and repair, come on top of today's.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
set expected [expr {($cell_area + $scan_area) * 1.15 + $tap_area + $macro_area}]
puts [format "Floorplan: %.2f x %.2f um, core %.0f um2, macros %.0f um2, cells %.0f um2, taps %.0f um2" \
  $die_width $die_height $core_area $macro_area $cell_area $tap_area]
puts [format "Floorplan: utilisation %.1f%% now, %.1f%% expected at sign-off" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100 * $expected / $core_area}]]

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
