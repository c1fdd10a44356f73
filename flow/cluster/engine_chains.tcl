# Top chain k runs from scan_in[k] through its share of the top's functional flops, then through chain (k mod 4) of
# engine (k div 4), then through one more functional flop beside scan_out[k], and last through its spare flops, the
# final one beside scan_out[k]. The flops beside the port keep its function-mode path short, because an engine's
# scan_out may stand 500 um from the south pins, and the spares at the end keep every unused spare's QN off the
# functional flops' scan inputs.

# Each chain is a pair of lists: the flops ahead of the engine and those after it.
proc stitch_top_chains {chains} {
  set block [ord::get_db_block]
  set chain 0
  foreach pair $chains {
    lassign $pair front back
    set previous [chain_start $chain]
    foreach name $front {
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

    foreach name $back {
      join_scan_input [[$block findInst $name] findITerm SI] $previous
      set previous [output_net [$block findInst $name] QN]
    }

    set end [chain_end $chain]
    set old [$end getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $end disconnect
        remove_dead_net $old
      }
      $end connect $previous
    }
    set flops [concat $front $back]
    puts "Scan: chain $chain has [llength $flops] flops, [llength [spare_flops $flops]] of them spares at its end,\
      and passes through [$engine getName] chain $engine_chain"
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

# Chains in name order, for the first stitch: the last flop of each share follows the engine.
proc named_chains {flops count} {
  set chains {}
  foreach share [split_chains $flops $count] {
    lappend chains [list [lrange $share 0 end-1] [lrange $share end end]]
  }
  return $chains
}

# Chains in the order of the placed flops: the functional flop nearest scan_in[k] leads chain k, the functional flop
# nearest scan_out[k] follows the engine, and the spare nearest scan_out[k] closes the chain. The rest go by
# location_order, each band's functional flops ahead of the engine and its spares at the end.
proc placed_chains {flops count} {
  lassign [spare_ends $flops $count] ends flops
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] list {heads tails} {
      set name [nearest_flop $port [functional_flops $flops]]
      lappend $list $name
      set flops [lsearch -all -inline -not -exact $flops $name]
    }
  }
  set chains {}
  foreach band [split_chains [location_order $flops $count] $count] head $heads tail $tails end $ends {
    set segment [spare_segment [spare_flops $band] $tail $end]
    lappend chains [list [concat [list $head] [functional_flops $band]] [concat [list $tail] $segment]]
  }
  return $chains
}
