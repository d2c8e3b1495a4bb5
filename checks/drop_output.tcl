lassign $argv source_path target_path top port

set source [open $source_path r]
set text [read $source]
close $source

# PORT LIST
set header_pattern "module\\s+\\\\?${top}\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header ports]} {
  puts stderr "no module $top in $source_path"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$ports] ","] {
  set name [string trim $name]
  if {$name ne $port} {
    lappend names $name
  }
}
if {[llength $names] == [llength [split [string range $text {*}$ports] ","]]} {
  puts stderr "$top has no port $port"
  exit 1
}
set text [string replace $text {*}$ports "\n    [join $names ",\n    "]"]

# DECLARATION
set declaration_pattern "(?n)^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+${port}\\s*;"
if {![regsub $declaration_pattern $text "\\1wire\\2 ${port};" text]} {
  puts stderr "no output declaration of $port in $source_path"
  exit 1
}

set target [open $target_path w]
puts -nonewline $target $text
close $target
