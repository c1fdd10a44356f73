lassign $argv lef_file lib_file width height
if {$width eq ""} { set width 90.072 }
if {$height eq ""} { set height 238.140 }

# PORTS
set hand_off {
  {valid 1}
  {start 1}
  {data 512}
}
set middle_band {
  {cfg_offset       input  4  data}
  {cfg_freeze       input  1  data}
  {cfg_ring_read    input  1  data}
  {cfg_ring_address input  8  data}
  {cfg_ring_valid   output 1  data}
  {cfg_ring_data    output 32 data}
  {rst_n            input  1  data}
  {clk              input  1  clock}
  {scan_en          input  1  data}
  {test_mode        input  1  data}
  {scan_in          input  4  data}
  {scan_out         output 4  data}
}

# Hand-off pairs sit at one y on M4 (hin) and M6 (hout), at 0.192 um, the common multiple of both pitches.
set pair_pitch 0.384
set band_pitch 0.192
set pin_depth 0.3
set pin_rows {}
foreach entry $hand_off {
  lassign $entry suffix bits
  for {set bit 0} {$bit < $bits} {incr bit} {
    set index [expr {$bits > 1 ? "\[$bit\]" : ""}]
    lappend pin_rows [list pair hin_$suffix$index hout_$suffix$index]
  }
}
set lower [lrange $pin_rows 0 257]
set upper [lrange $pin_rows 258 end]

set band {}
foreach entry $middle_band {
  lassign $entry name direction bits kind
  for {set bit 0} {$bit < $bits} {incr bit} {
    set index [expr {$bits > 1 ? "\[$bit\]" : ""}]
    lappend band [list single $name$index $direction]
  }
}

set span [expr {[llength $lower] * $pair_pitch + [llength $band] * $band_pitch + [llength $upper] * $pair_pitch}]
set y [expr {round(($height - $span) / 2.0 / 0.192) * 0.192}]

# LEF
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ldpc_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ldpc_engine 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

proc edge_pin {channel name direction layer y half} {
  global width pin_depth
  puts $channel "  PIN $name\n    DIRECTION $direction ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $channel "    PORT\n      LAYER $layer ;"
  puts $channel [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - $pin_depth}] [expr {$y - $half}] $width [expr {$y + $half}]]
  puts $channel "    END\n  END $name"
}

foreach row [concat $lower [list band] $upper] {
  if {$row eq "band"} {
    foreach single $band {
      lassign $single kind name direction
      edge_pin $lef $name [string toupper $direction] M4 [expr {$y + 0.012}] 0.012
      set y [expr {$y + $band_pitch}]
    }
    continue
  }
  lassign $row kind input output
  edge_pin $lef $input INPUT M4 [expr {$y + 0.012}] 0.012
  edge_pin $lef $output OUTPUT M6 [expr {$y + 0.016}] 0.016
  set y [expr {$y + $pair_pitch}]
}

# Supply pins are the partition's M6 straps, as the stock grid pitch places them.
foreach {net offset} {VDD 0.513 VSS 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n      LAYER M6 ;"
  for {set strap $offset} {$strap + 0.288 < $height} {set strap [expr {$strap + 5.4}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 1.0 $strap [expr {$width - 1.0}] [expr {$strap + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
foreach layer {M4 M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer [expr {$width - 0.4}] $height]
}
puts $lef "  END\nEND ldpc_engine\n\nEND LIBRARY"
close $lef

# LIBERTY
# Every port takes the partition's budget, which leaves the top 250 ps of each 1000 ps cycle.
# The clock pin is taken as balanced with the top's registers, and hold is not modelled.
set setup_ps 750
set hold_ps 0
set output_ps 750

set lib [open $lib_file w]
puts $lib "library (ldpc_engine_box) \{
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  default_max_transition : 320 ;"
foreach bits {4 8 32 512} {
  puts $lib "  type (bus_$bits) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;\n    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
}
puts $lib "  cell (ldpc_engine) \{\n    area : [format %.1f [expr {$width * $height}]] ;\n    dont_use : true ;\n    dont_touch : true ;\n    interface_timing : true ;"

proc port_group {channel name direction bits kind} {
  global setup_ps hold_ps output_ps
  if {$bits > 1} {
    puts $channel "    bus ($name) \{\n      bus_type : bus_$bits ;"
  } else {
    puts $channel "    pin ($name) \{"
  }
  puts $channel "      direction : $direction ;"
  if {$kind eq "clock"} {
    puts $channel "      clock : true ;\n      capacitance : 2.0 ;\n    \}"
    return
  }
  if {$direction eq "input"} {
    puts $channel "      capacitance : 1.0 ;"
    foreach {type value} [list setup_rising $setup_ps hold_rising $hold_ps] {
      puts $channel "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
      puts $channel "        rise_constraint (scalar) \{ values (\"$value\") ; \}\n        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
    }
  } else {
    puts $channel "      max_capacitance : 40.0 ;"
    puts $channel "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
    puts $channel "        cell_rise (scalar) \{ values (\"$output_ps\") ; \}\n        cell_fall (scalar) \{ values (\"$output_ps\") ; \}"
    puts $channel "        rise_transition (scalar) \{ values (\"20\") ; \}\n        fall_transition (scalar) \{ values (\"20\") ; \}\n      \}"
  }
  puts $channel "    \}"
}

foreach entry $hand_off {
  lassign $entry suffix bits
  port_group $lib hin_$suffix input $bits data
  port_group $lib hout_$suffix output $bits data
}
foreach entry $middle_band {
  port_group $lib {*}$entry
}
puts $lib "  \}\n\}"
close $lib
