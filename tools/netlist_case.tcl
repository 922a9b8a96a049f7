# Bad netlist from a test case

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tools/netlist_case.tcl CASE NETLIST OUT_NETLIST"
    exit 2
}
lassign $argv case netlist out

# Read the case, comments aside
set channel [open $case r]
set spec [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*#}] \n]
close $channel

# Change the first match only
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regsub [dict get $spec find] $text [dict get $spec replace] text]} {
    puts stderr "case [file tail $case]: no match for [dict get $spec find] in $netlist"
    exit 2
}
file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "case [file tail $case]: $out"
