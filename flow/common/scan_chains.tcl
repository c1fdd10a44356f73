# Joins scan flops into chains from scan_in[k] to scan_out[k]. Each chain takes a
# run of the list in its order, and the list is split into chains of equal length.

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
  set block [ord::get_db_block]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [chain_start $chain]
    foreach name [lrange $flops $first $last] {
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
    puts "Scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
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
