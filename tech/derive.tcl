# Seven-metal ASAP7 technology

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tech/derive.tcl KIT_PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out

# Layers dropped from the stack
# V9 and the pad layer are reached only through M9, so they go with it: a cut layer left without a via
# stops the router's rule check (DRT-0233).
set removed {M8 M9 V7 V8 V9 Pad}

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc names_removed {words} {
    foreach word $words {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

# Technology LEF
set kept {}
set dropped {}
set block {}
foreach line [read_lines $kit/lef/asap7_tech_1x_201209.lef] {
    if {![llength $block]} {
        if {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS|LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\M\s*(\S*)} $line -> kind name]} {
            set block [list $line]
            set end [expr {$name eq "" ? $kind : $name}]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $end]\\s*\$" $line]} continue

    # Drop a removed layer, and any via or via rule that names one
    set names [list $name]
    if {$kind in {VIA VIARULE}} {
        set names [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [join $block \n]]
    }
    if {$kind in {LAYER VIA VIARULE} && [names_removed $names]} {
        lappend dropped "$kind $name"
    } else {
        lappend kept {*}$block
    }
    set block {}
}
if {[llength $block]} {
    puts stderr "tech: unterminated LEF statement: [lindex $block 0]"
    exit 1
}
write_lines $out/asap7_tech_7m.lef $kept
puts "tech: LEF: dropped [llength $dropped] statements: [join $dropped {, }]"

# Routing tracks, M1 to M7 only
set routing {M1 M2 M3 M4 M5 M6 M7}
set tracks {}
foreach line [read_lines $kit/openRoad/make_tracks.tcl] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni $routing} continue
    lappend tracks $line
}
write_lines $out/make_tracks.tcl $tracks
puts "tech: tracks: [llength [lsearch -all -regexp $tracks {^\s*make_tracks}]] track patterns kept"

# Layer resistance and capacitance
set resistance {}
foreach line [read_lines $kit/setRC.tcl] {
    if {[regexp {\-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend resistance $line
}
write_lines $out/setRC.tcl $resistance
puts "tech: setRC: [llength [lsearch -all -regexp $resistance {set_layer_rc}]] layer and via values kept"

# Extraction rules
# OpenRCX indexes its rules by routing level, so the sections of M8, M9 and the pad layer go, and any level
# above them would move down with the LEF's order. The layer count follows.
set levels {}
foreach line [read_lines $kit/lef/asap7_tech_1x_201209.lef] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set current $layer }
    if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $current ni $levels} { lappend levels $current }
}
set renumber {}
set dropped_levels {}
set next 1
foreach layer $levels {
    set level [expr {[lsearch -exact $levels $layer] + 1}]
    if {$layer in $removed} {
        lappend dropped_levels $level
    } else {
        dict set renumber $level $next
        incr next
    }
}

proc renumber_header {line} {
    set words {}
    foreach word [split $line " "] {
        if {[string is digit -strict $word] && [dict exists $::renumber $word]} { set word [dict get $::renumber $word] }
        lappend words $word
    }
    return [join $words " "]
}

set rules {}
set section {}
set gone 0
proc flush_section {} {
    upvar rules rules section section gone gone
    if {![llength $section]} return
    set named 0
    foreach level [regexp -all -inline {\d+} [lindex $section 0]] {
        if {$level in $::dropped_levels} { set named 1 }
    }
    if {$named} {
        incr gone
    } else {
        lappend rules [renumber_header [lindex $section 0]] {*}[lrange $section 1 end]
    }
    set section {}
}
foreach line [read_lines $kit/rcx_patterns.rules] {
    if {[regexp {^Metal\s} $line]} {
        flush_section
        set section [list $line]
    } elseif {[regexp {^END DensityModel} $line]} {
        flush_section
        lappend rules $line
    } elseif {[regexp {^LayerCount\s+\d+} $line]} {
        lappend rules "LayerCount [dict size $renumber]"
    } elseif {[llength $section]} {
        lappend section $line
    } else {
        lappend rules $line
    }
}
flush_section
write_lines $out/rcx_patterns.rules $rules
puts "tech: rcx: dropped $gone sections on levels [join $dropped_levels { and }], [dict size $renumber] levels left"

# KLayout technology: layer map, connectivity and symbols
set technology {}
foreach line [read_lines $kit/KLayout/asap7.lyt] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> chain] && [names_removed [split $chain ,]]} continue
    if {[regexp {<symbols>([^=]*)=} $line -> symbol] && $symbol in $removed} continue
    if {[regexp {^(.*layer_map\()(.*)(\).*)$} $line -> head entries tail]} {
        set map {}
        foreach entry [split $entries ";"] {
            if {[regexp {^'([^.:' ]+)} $entry -> layer] && $layer in $removed} continue
            lappend map $entry
        }
        set line "$head[join $map {;}]$tail"
    }
    lappend technology $line
}
write_lines $out/asap7.lyt $technology

# KLayout layer properties
set properties {}
set entry {}
foreach line [read_lines $kit/KLayout/asap7.lyp] {
    if {$line eq " <properties>"} {
        set entry [list $line]
        continue
    }
    if {![llength $entry]} {
        lappend properties $line
        continue
    }
    lappend entry $line
    if {$line ne " </properties>"} continue
    if {!([regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} [join $entry \n] -> layer] && $layer in $removed)} {
        lappend properties {*}$entry
    }
    set entry {}
}
write_lines $out/asap7.lyp $properties
puts "tech: KLayout: layer map, connectivity and properties written"

# Platform copy with the derived files in place
set platform $out/platform
file delete -force $platform
file copy $kit $platform
file copy -force $out/asap7_tech_7m.lef $platform/lef/asap7_tech_1x_201209.lef
file copy -force $out/make_tracks.tcl $platform/openRoad/make_tracks.tcl
file copy -force $out/setRC.tcl $platform/setRC.tcl
file copy -force $out/rcx_patterns.rules $platform/rcx_patterns.rules
file copy -force $out/asap7.lyt $platform/KLayout/asap7.lyt
file copy -force $out/asap7.lyp $platform/KLayout/asap7.lyp
puts "tech: platform copied to $platform"
