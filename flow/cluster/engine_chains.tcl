# Top chain k runs from scan_in[k] through its share of the top's flops, then through chain (k mod 4) of engine
# (k div 4), and ends on one more top flop beside scan_out[k]. That last flop keeps the port's function-mode path
# short, because an engine's scan_out may stand 500 um from the south pins.
proc stitch_top_chains {chains} {
  set block [ord::get_db_block]
  set chain 0
  foreach flops $chains {
    set previous [chain_start $chain]
    foreach name [lrange $flops 0 end-1] {
      set previous [join_scan_input [[$block findInst $name] findITerm SI] $previous]
      set previous [output_net [$block findInst $name] QN]
    }

    # Engine
    set engine [$block findInst u_engine[expr {$chain / 4}]]
    set engine_chain [expr {$chain % 4}]
    join_scan_input [$engine findITerm "scan_in\[$engine_chain\]"] $previous
    set engine_out [$engine findITerm "scan_out\[$engine_chain\]"]
    set previous [$engine_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$engine getName]_scan_out\[$engine_chain\]"]
      $engine_out connect $previous
    }

    # Last flop
    set tail [$block findInst [lindex $flops end]]
    join_scan_input [$tail findITerm SI] $previous
    set previous [output_net $tail QN]

    set end [chain_end $chain]
    set old [$end getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $end disconnect
        remove_dead_net $old
      }
      $end connect $previous
    }
    puts "Scan: chain $chain has [llength $flops] flops and passes through [$engine getName] chain $engine_chain"
    incr chain
  }
}

proc join_scan_input {input net} {
  set old [$input getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $input disconnect
    remove_dead_net $old
  }
  $input connect $net
}

# Splits flops into count chains of nearly equal length, in the order given.
proc split_chains {flops count} {
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

# The placed flop nearest to a port, among those not yet taken.
proc nearest_flop {port flops} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach name $flops {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Chains in the order of the placed flops: the flop nearest scan_in[k] leads chain k, the one nearest scan_out[k]
# closes it, and the rest go by location_order.
proc placed_chains {flops count} {
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] list {heads tails} {
      set name [nearest_flop $port $flops]
      lappend $list $name
      set flops [lsearch -all -inline -not -exact $flops $name]
    }
  }
  set chains {}
  foreach body [split_chains [location_order $flops $count] $count] head $heads tail $tails {
    lappend chains [list $head {*}$body $tail]
  }
  return $chains
}
