source flow/common/load.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]

# FLOP SWAP
# Every flop of the netlist is a DFFHQN, which has a scan twin of the same drive
# (SDFH). The twin takes the name and the connections of the plain flop, with
# SE on scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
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
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  lappend swapped $name
}
puts "Scan: [llength $swapped] flops swapped for scan flops"

# FIRST STITCH
# Chains are joined in name order here, so that the netlist is whole, and joined
# again by location after global placement.
source flow/common/scan_chains.tcl
stitch_chains [lsort -dictionary $swapped] $::env(SCAN_CHAINS)

write_db $::env(OUT)/scan.odb
write_def $::env(OUT)/scan.def
