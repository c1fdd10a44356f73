# Joins scan flops into chains from scan_in[k] to scan_out[k]. Each chain takes a
# run of the list in its order, and the list is split into chains of equal length.

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drive only this net, and the net, once nothing reads it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach other [lsort -unique $inputs] {
      remove_dead_net $other
    }
  }
}

proc stitch_chains {flops count} {
  set block [ord::get_db_block]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [port_net "scan_in\[$chain\]"]
    foreach name [lrange $flops $first $last] {
      set inst [$block findInst $name]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low; its driver goes once the port takes the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $previous} {
      $port disconnect
      remove_dead_net $old
    }
    $port connect $previous
    puts "Scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}
