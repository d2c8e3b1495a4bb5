lassign $argv source_path target_path

set source [open $source_path r]
set text [read $source]
close $source

# GATE CHANGE
# The first NAND2 becomes a NOR2 of the same size and threshold, which has the same pins.
if {![regexp -indices -line {^\s*(NAND2x1_ASAP7_75t_[A-Z]+)\s+(\S+)} $text match cell instance]} {
  puts stderr "no NAND2x1 instance in $source_path"
  exit 1
}
set cell_name [string range $text {*}$cell]
set instance_name [string range $text {*}$instance]
set new_cell [string map {NAND2 NOR2} $cell_name]
set text [string replace $text {*}$cell $new_cell]

set target [open $target_path w]
puts -nonewline $target $text
close $target
puts "changed $instance_name from $cell_name to $new_cell"
