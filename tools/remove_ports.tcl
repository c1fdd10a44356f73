# Usage: tclsh tools/remove_ports.tcl IN.v OUT.v PORT...
# Turns the named output ports of a flat netlist into plain wires, as the
# equivalence reference drops them (scan outputs that the RTL lacks).
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} {
  puts stderr "remove_ports: no module header in $source"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$list] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text {*}$list "[join $names ",\n    "]"]

foreach port $ports {
  set pattern {\n(\s*)output(\s+(?:\[[^\]]*\]\s*)?)}
  append pattern $port {\s*;}
  if {![regsub -all $pattern $text "\n\\1wire\\2$port;" text]} {
    puts stderr "remove_ports: no output $port in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
