lassign $argv source module port target

set input [open $source]
set text [read $input]
close $input

set start [string first "module $module" $text]
if {$start < 0} {
  puts stderr "drop_port: no module $module in $source"
  exit 1
}
set close [string first ");" $text $start]

# the port leaves the module's list and its declaration becomes a wire, so the cells that drive it keep their net
set list [string range $text $start $close]
set shorter [regsub ",\\s*${port}(?=\\s*\[,)\])" $list ""]
if {$shorter eq $list} {
  set shorter [regsub "\\(\\s*${port}\\s*,?" $list "("]
}
if {$shorter eq $list} {
  puts stderr "drop_port: $module has no port $port"
  exit 1
}
set text [string replace $text $start $close $shorter]
set declaration "output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)${port}\\s*;"
if {![regsub $declaration $text "wire\\1${port};" text]} {
  puts stderr "drop_port: no output declaration of $port"
  exit 1
}

set output [open $target w]
puts -nonewline $output $text
close $output
