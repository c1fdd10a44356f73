read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# ECO REGION
# The picture frames every cell that the ECO added, with 10 um around them, and shows them highlighted over the
# cells of release 1.0. Fill and signal wires are left out, so that the cells stay visible.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
set file [open $::env(CHANGES)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] change name
  if {$change eq "added"} {
    lappend added $name
  }
}
close $file

set box {}
foreach name $added {
  set inst [$block findInst $name]
  set cell [$inst getBBox]
  if {![llength $box]} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
    [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
}
lassign $box x1 y1 x2 y2
set margin [expr {10 * $dbu}]
set die [$block getDieArea]
set x1 [expr {max($x1 - $margin, [$die xMin]) + $margin}]
set y1 [expr {max($y1 - $margin, [$die yMin]) + $margin}]
set x2 [expr {min($x2 + $margin, [$die xMax]) - $margin}]
set y2 [expr {min($y2 + $margin, [$die yMax]) - $margin}]
set area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
  [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]
puts "ECO picture: [llength $added] added cells in {$area} um"

foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
foreach name $added {
  select -type Inst -name [string map {\\ {} [ \\[ ] \\]} $name] -highlight 1
}

save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
