# Joins scan flops into chains from scan_in[k] to scan_out[k]. Each chain takes a
# run of the list in its order, and the list is split into chains of equal length.
# After placement each chain visits its functional flops first and its spare flops
# last, so that an unused spare's QN reaches only another spare's scan input or the
# scan output.

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# The net that starts chain k: the scan_in port's own net, or the net behind its
# port buffer.
proc chain_start {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set loads [sinks $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# The pin that chain k drives: the scan_out port, or the input of its port buffer.
proc chain_end {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [is_buffer $inst]} {
        return [$inst findITerm A]
      }
    }
  }
  return $port
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the ties, buffers and inverters that
# drive only it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] || [llength [sinks $net]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dead_net $other
    }
  }
}

proc stitch_chains {flops count} {
  stitch_chain_list [split_chains $flops $count]
}

# Joins chain k of the list from scan_in[k] to scan_out[k], in the order given.
proc stitch_chain_list {chains} {
  set block [ord::get_db_block]
  set chain 0
  foreach flops $chains {
    set previous [chain_start $chain]
    foreach name $flops {
      set inst [$block findInst $name]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low; that driver goes once the chain takes the port.
    set end [chain_end $chain]
    set old [$end getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $end disconnect
        remove_dead_net $old
      }
      $end connect $previous
    }
    puts "Scan: chain $chain has [llength $flops] flops, [llength [spare_flops $flops]] of them spares at its end"
    incr chain
  }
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

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Orders placed flops chain by chain. The die is cut into one band a chain, from
# south to north. Each chain leaves its band's east end along the lower half and
# comes back along the upper half, in columns that alternate up and down, so it
# starts and ends near the scan ports on the east edge.
proc location_order {flops count {column 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach name $flops {
    lassign [[$block findInst $name] getLocation] x y
    lappend placed [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set placed [lsort -real -index 2 $placed]
  set total [llength $placed]
  set order {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {west east} {
      set columns {}
      foreach flop $part {
        dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
      }
      set keys [lsort -integer [dict keys $columns]]
      if {$direction eq "west"} {
        set keys [lreverse $keys]
      }
      set up 1
      foreach key $keys {
        set run [lsort -real -index 2 [dict get $columns $key]]
        if {!$up} {
          set run [lreverse $run]
        }
        foreach flop $run {
          lappend order [lindex $flop 0]
        }
        set up [expr {!$up}]
      }
    }
  }
  return $order
}

# SPARE SEGMENTS
# Spare flops are named spare_<group>_flop_<k>.
proc spare_flops {flops} {
  lsearch -all -inline -glob $flops spare_*_flop_*
}

proc functional_flops {flops} {
  lsearch -all -inline -not -glob $flops spare_*_flop_*
}

proc flop_location {name} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list $x $y]
}

# The placed flop nearest to a point, the first in the list's order on a tie.
proc nearest_to {flops x y} {
  set best {}
  set best_distance {}
  foreach name $flops {
    lassign [flop_location $name] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# The placed flop nearest to a port, among those given.
proc nearest_flop {port flops} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  nearest_to $flops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders spare flops by location as a path from a point: each step goes to the
# nearest flop not yet visited, ties going to the first in the list's name order.
proc spare_path {spares x y} {
  set left [lsort -dictionary $spares]
  set order {}
  while {[llength $left]} {
    set best [nearest_to $left $x $y]
    lappend order $best
    lassign [flop_location $best] x y
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return $order
}

# Takes, for each chain, the spare flop nearest its scan_out port, out of the list:
# returns the ends and the rest.
proc spare_ends {flops count} {
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set name [nearest_flop "scan_out\[$chain\]" [spare_flops $flops]]
    if {$name eq {}} {
      error "no spare flop is left to end chain $chain"
    }
    lappend ends $name
    set flops [lsearch -all -inline -not -exact $flops $name]
  }
  return [list $ends $flops]
}

# A chain's spare segment: its spares on a path from where the functional part
# ends, closed by the spare nearest the scan output.
proc spare_segment {spares after end} {
  lassign [flop_location $after] x y
  return [concat [spare_path $spares $x $y] [list $end]]
}

# Chains of the partition in the order of the placed flops: each chain keeps its
# band of location_order, takes its functional flops in that order and then its
# spares, and ends on the spare nearest its scan output.
proc location_chains {flops count} {
  lassign [spare_ends $flops $count] ends flops
  set chains {}
  foreach band [split_chains [location_order $flops $count] $count] end $ends {
    set functional [functional_flops $band]
    lappend chains [concat $functional [spare_segment [spare_flops $band] [lindex $functional end] $end]]
  }
  return $chains
}
