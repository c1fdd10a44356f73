source flow/common/load.tcl
source flow/cluster/settings.tcl

read_verilog $::env(NETLIST)
link_design ldpc_cluster
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Coordinates snap up to a step in database units, so that macros land on tracks and rows on sites.
proc snap {value step} {
  set units [expr {round($value * $::dbu)}]
  set step_units [expr {round($step * $::dbu)}]
  expr {double(($units + $step_units - 1) / $step_units * $step_units) / $::dbu}
}

# OUTLINE
# Two engine columns flank the spine, and the south strip sits below them.
set engines [instances_of ldpc_engine]
set engine_master [[lindex $engines 0] getMaster]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

set west_x $core_margin
set spine_x [expr {$west_x + $engine_width}]
set east_x [snap [expr {$spine_x + $spine_width}] 0.432]
set south_y [snap [expr {$core_margin + $strip_height}] 0.192]
set north_y [snap [expr {$south_y + $engine_height + $channel_width}] 0.192]
set core_right [snap [expr {$east_x + $engine_width}] 0.054]
set core_top [snap [expr {$north_y + $engine_height}] 0.27]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(TRACKS_TCL)

# ENGINES
# The chain runs north up the west column and south down the east one. East engines are mirrored about the spine,
# so every engine's ports face it.
foreach inst $engines {
  regexp {(\d+)$} [$inst getName] -> position
  if {$position < 2} {
    set x $west_x
    set orientation R0
    set y [expr {$position == 0 ? $south_y : $north_y}]
  } else {
    set x $east_x
    set orientation MY
    set y [expr {$position == 2 ? $north_y : $south_y}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# SOUTH STRIP MEMORIES
# The input buffer sits west of the spine with its pins facing east to the feeder, and the burst record east of it
# facing west to the checker. Both stand on the core's south edge. The lane in front of the input buffer takes its
# 768 pins, the packer's words and the LLR inputs, which crowded the global route at 20 um.
set strip_lane 30.0
set input_ram [lindex [instances_of fakeram7_64x256] 0]
set input_width [microns [[$input_ram getMaster] getWidth]]
set input_x [snap [expr {$spine_x - $strip_lane - $input_width}] 0.054]
place_macro -macro_name [$input_ram getName] -location [list $input_x $core_margin] -orientation MY

set burst_ram [lindex [instances_of fakeram_256x64] 0]
set burst_width [microns [[$burst_ram getMaster] getWidth]]
set burst_x [snap [expr {$east_x + $strip_lane}] 0.054]
place_macro -macro_name [$burst_ram getName] -location [list $burst_x $core_margin] -orientation R0

foreach inst [concat $engines $input_ram $burst_ram] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage rings every macro, and the channels between stacked engines stay plain.
foreach inst [concat $engines $input_ram $burst_ram] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach x [list $west_x $east_x] {
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($south_y + $engine_height) * $dbu)}] \
    [expr {round(($x + $engine_width) * $dbu)}] [expr {round($north_y * $dbu)}]
}

# ROWS AND TAPS
# Row pieces under 14 um get no tap, so they are dropped, which also empties the channels.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14 -row_min_height 14

# PIN-EDGE BANDS
# The spine keeps a band at low density in front of each engine's pin edge, where the wires of its 1,090 pins turn
# along the edge. Without it about one placement in five left a gcell edge there one track over after repair. At
# 3.24 um the tightest gcells stood just outside the band before u_engine3's pins, and a placement left one M3 edge
# there a track over, so the band is two gcells wide. A blockage may cover no tap or row-end cap, so the band is
# laid row by row in the gaps between them.
set bands {}
foreach inst $engines {
  set box [$inst getBBox]
  if {[microns [$box xMin]] < $spine_x} {
    set near [expr {[microns [$box xMax]] + $macro_halo}]
    lappend bands [list $near [expr {$near + $pin_band}] [microns [$box yMin]] [microns [$box yMax]]]
  } else {
    set far [expr {[microns [$box xMin]] - $macro_halo}]
    lappend bands [list [expr {$far - $pin_band}] $far [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set band_boxes 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set fixed [lsort -real -index 0 [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
  foreach band $bands {
    lassign $band x1 x2 y1 y2
    if {$bottom < $y1 || $top > $y2} {
      continue
    }
    set start $x1
    foreach span [concat $fixed [list [list $x2 $x2]]] {
      lassign $span left right
      if {$right <= $start} {
        continue
      }
      set end [expr {min($left, $x2) - 0.108}]
      if {$end - $start >= 0.5} {
        create_blockage -region [list $start $bottom $end $top] -max_density $pin_band_density
        incr band_boxes
      }
      set start [expr {max($start, $right + 0.108)}]
      if {$start >= $x2} {
        break
      }
    }
  }
}
puts "Floorplan: $band_boxes low-density boxes in front of the engines' pin edges"

# PINS
# Each south group lies under the logic that it talks to: scan at the west corner, LLR between the input buffer and
# the spine, decisions under the east half of the spine, and AXI4-Lite beyond the burst record.
set input_right [expr {$input_x + $input_width}]
set spine_middle [expr {$spine_x + ($east_x - $spine_x) / 2.0}]
set burst_right [expr {$burst_x + $burst_width}]

set scan_pins [concat scan_en test_mode [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]]
set llr_pins [lmap port [get_ports {llr_*}] {get_full_name $port}]
set decision_pins [lmap port [get_ports {dec_*}] {get_full_name $port}]
set axi_pins [concat axi_rst_n axi_clk_out [lmap port [get_ports {s_axi_*}] {get_full_name $port}]]

set_io_pin_constraint -pin_names $scan_pins -region bottom:[expr {$core_margin + 2}]-[expr {$input_x - 2}]
set_io_pin_constraint -pin_names $llr_pins -region bottom:[expr {$input_right + 2}]-[expr {$spine_middle - 2}]
set_io_pin_constraint -pin_names $decision_pins -region bottom:[expr {$spine_middle + 2}]-[expr {$east_x - 2}]
set_io_pin_constraint -pin_names $axi_pins -region bottom:[expr {$burst_right + 2}]-[expr {$core_right - 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region top:$core_margin-[expr {$core_margin + $clock_pin_window}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 4 -min_distance_in_tracks

puts [format "Floorplan: die %.3f x %.3f um, engines %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $die_right $die_top $engine_width $engine_height [expr {$east_x - $spine_x}] [expr {$north_y - $south_y - $engine_height}]]

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
