lassign $argv source_path target_path

set source [open $source_path r]
set text [read $source]
close $source

# CUT CHAIN
# The scan input of the middle scan flop in the file is tied low.
set flops [regexp -all -inline -indices -line {^\s*SDFH\w+\s+(?:\\\S+|\S+)\s*\(} $text]
if {[llength $flops] == 0} {
  puts stderr "no scan flop in $source_path"
  exit 1
}
set start [lindex $flops [expr {[llength $flops] / 2}] 0]
set end [string first ");" $text $start]
set instance [string range $text $start $end]
if {![regexp -indices {\.SI\s*\(\s*([^()]*?)\s*\)} $instance pin net]} {
  puts stderr "the scan flop at offset $start has no SI connection"
  exit 1
}
regexp {^\s*(\S+)\s+(\S+)} $instance -> cell name
set old_net [string range $instance {*}$net]
set text [string replace $text [expr {$start + [lindex $pin 0]}] [expr {$start + [lindex $pin 1]}] ".SI(1'b0)"]

set target [open $target_path w]
puts -nonewline $target $text
close $target
puts "tied SI of $name ($cell) low, it read $old_net"
