# ----------------------------------------------------------------
# drop_outputs.tcl
# Netlist copy with named top outputs made internal
# ----------------------------------------------------------------

# Usage: tclsh tools/drop_outputs.tcl TOP IN.v OUT.v PORT..
# The equivalence check compares the netlist without the scan outputs,
# which the layout rewires. Each named output of the top module becomes
# a plain wire, so the logic that drives it stays in place.

lassign $argv top in_file out_file
set ports [lrange $argv 3 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\(" $text match]} {
    puts stderr "drop_outputs: module $top not found in $in_file"
    exit 1
}
set start [lindex $match 0]
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    set in_header [string map [list PORT $port] {[(,]\s*PORT\s*[,)]}]
    if {![regexp $in_header $header]} {
        puts stderr "drop_outputs: $port is not a port of $top"
        exit 1
    }
    regsub [string map [list PORT $port] {\s*PORT\s*,}] $header "" header
    regsub [string map [list PORT $port] {,\s*PORT\s*\)}] $header ")" header

    set declaration [string map [list PORT $port] {(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?PORT\s*;)}]
    if {[regsub $declaration $body {\1wire\2} body] != 1} {
        puts stderr "drop_outputs: no output declaration of $port in $top"
        exit 1
    }
}

set result [string range $text 0 [expr {$start - 1}]]
append result $header $body [string range $text $body_end end]

set channel [open $out_file w]
puts -nonewline $channel $result
close $channel
