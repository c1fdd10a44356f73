source flow/common/load.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]

# FLOP SWAP
# Every flop becomes its scan twin (SDFH), on scan_en, except the reset synchronizers and the clock divider, which
# test_mode bypasses.
set unscanned {u_reset_sync_*.stage* u_clock_divider.*}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set kept 0
  foreach pattern $unscanned {
    set kept [expr {$kept || [string match $pattern $name]}]
  }
  if {$kept} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  lappend swapped $name
}
puts "Scan: [llength $swapped] flops swapped for scan flops"

# FIRST STITCH
# Chains are joined in name order so that the netlist is whole, and again by location after global placement.
source flow/common/scan_chains.tcl
source flow/cluster/engine_chains.tcl
stitch_top_chains [named_chains [lsort -dictionary $swapped] $::env(SCAN_CHAINS)]

write_db $::env(OUT)/scan.odb
write_def $::env(OUT)/scan.def
