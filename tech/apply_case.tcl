# Bad derived technology from a test case

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tech/apply_case.tcl CASE KIT_PLATFORM_DIR DERIVED_DIR OUT_DIR"
    exit 2
}
lassign $argv case kit derived out

# Read the case, comments aside
set channel [open $case r]
set spec [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*#}] \n]
close $channel

# Copy the derived files and their places in the platform
set places {
    asap7_tech_7m.lef lef/asap7_tech_1x_201209.lef
    make_tracks.tcl openRoad/make_tracks.tcl
    setRC.tcl setRC.tcl
    rcx_patterns.rules rcx_patterns.rules
    asap7.lyt KLayout/asap7.lyt
    asap7.lyp KLayout/asap7.lyp
}
file delete -force $out
foreach {file place} $places {
    file mkdir [file dirname $out/platform/$place]
    file copy $derived/$file $out/$file
}

# Edit the one file
set target $out/[dict get $spec file]
if {[dict exists $spec from_kit]} {
    file copy -force $kit/[dict get $spec from_kit] $target
} else {
    set channel [open $target r]
    set text [read $channel]
    close $channel
    set start [string first [dict get $spec after] $text]
    set at [string first [dict get $spec find] $text [expr {max($start, 0)}]]
    if {$start < 0 || $at < 0} {
        puts stderr "case [file tail $case]: text to change not found"
        exit 2
    }
    set text [string replace $text $at [expr {$at + [string length [dict get $spec find]] - 1}] [dict get $spec replace]]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}
foreach {file place} $places {
    file copy $out/$file $out/platform/$place
}
puts "case [file tail $case]: $target"
