# Usage: tclsh tools/drop_output_port.tcl IN.v OUT.v PORT
# The equivalence check compares the block without the scan outputs, so the
# port leaves the header of the first module and its bits become a wire.
lassign $argv input output port

set channel [open $input r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set rest [string range $text [expr {$header_end + 1}] end]

set pattern [format {,\s*%s(?=[\s,)])|%s\s*,\s*} $port $port]
if {![regsub -- $pattern $header "" header]} {
  puts stderr "drop_output_port: $port is not in the module header"
  exit 1
}
set pattern [format {\moutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;} $port]
if {![regsub -- $pattern $rest "wire\\1$port;" rest]} {
  puts stderr "drop_output_port: no output declaration of $port"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $header$rest
close $channel
