# Equivalence of a netlist with the RTL, by eqcheck

if {[llength $argv] < 6} {
    puts stderr "usage: tclsh tools/eqcheck.tcl NETLIST WORK_DIR PLATFORM_DIR STAGES_DIR THREADS RTL_FILES.."
    exit 2
}
lassign $argv netlist work platform stages threads
set sources [lrange $argv 5 end]
set tools [file dirname [file normalize [info script]]]
set gatesyn [expr {[info exists env(GATESYN)] ? $env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# Work in a real folder, with every input one folder below
# eqcheck refuses paths through a link and inputs in its own folder, and build/ is a link.
file mkdir $work
set work [file normalize $work]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

# Libraries of the synthesis, slow corner
set nldm [file normalize $platform/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $nldm/fakeregfile_128x64.lib

# Reference from the RTL, without the scan outputs
puts "eqcheck: writing the reference"
set words [list ref --top tx_scoreboard --remove-port scan_out -o $inputs/ref.v --findings $inputs/ref.found]
if {[info exists env(RTL_DEFINES)]} {
    foreach define $env(RTL_DEFINES) { lappend words -D $define }
}
foreach library $libraries { lappend words --lib $library }
exec $gatesyn {*}$words {*}$sources >@ stdout 2>@ stderr

# Netlist copy without the scan outputs
# The chains end at scan_out, which the RTL does not drive, so the port becomes an inner wire of the copy.
set channel [open $netlist r]
set text [read $channel]
close $channel
set start [string first "module tx_scoreboard" $text]
set header_end [string first ";" $text $start]
if {$start < 0 || $header_end < 0} {
    puts stderr "eqcheck: no module tx_scoreboard in $netlist"
    exit 2
}
set header [string range $text $start $header_end]
regsub -all {,\s*scan_out\M} $header "" header
regsub -all {\mscan_out\s*,\s*} $header "" header
set body [string range $text $header_end+1 end]
set declarations [regsub -line {^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;} $body {\1wire\2 scan_out;} body]
if {$declarations != 1} {
    puts stderr "eqcheck: scan_out is not an output of tx_scoreboard in $netlist"
    exit 2
}
set channel [open $inputs/net.v w]
puts -nonewline $channel "[string range $text 0 $start-1]$header$body"
close $channel

# Hints from the synthesis stages
if {[file isdirectory $stages]} {
    file copy $stages $inputs/stages
} else {
    file mkdir $inputs/stages
    puts "eqcheck: no synthesis stages in $stages, so the search runs without hints"
}

# Job from the template
set channel [open $tools/eqcheck.yaml r]
set job [read $channel]
close $channel
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set job [string map [list @LIBERTY@ $quoted @THREADS@ $threads] $job]
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# Run the proof; only exit 0 passes
puts "eqcheck: proving [file tail $netlist] against the RTL in $work"
cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set code 0
if {$status} {
    set code 1
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
puts "eqcheck: exit $code ([expr {$code == 0 ? "equivalent" : "not proved"}])"
exit $code
