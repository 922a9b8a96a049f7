# Removal-only check of the seven-metal technology

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tech/check_removal.tcl KIT_PLATFORM_DIR DERIVED_DIR"
    exit 2
}
lassign $argv kit derived

# V9 and the pad layer go with M9, the only layer that reaches them
set removed {M8 M9 V7 V8 V9 Pad}
set routing {M1 M2 M3 M4 M5 M6 M7}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "  FAIL $text"
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "missing file $path"
        return {}
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

proc names_removed {text} {
    foreach name $::removed {
        if {[regexp "\\m$name\\M" $text]} { return 1 }
    }
    return 0
}

# Match derived units in order against the kit's
# Each unit is {text removable}. Every derived unit must equal the next kit unit that is kept, and every kit
# unit that the derived file lacks must be removable or blank.
proc compare_units {label kit_units derived_units} {
    set position 0
    set missing {}
    set count [llength $kit_units]
    foreach unit $derived_units {
        set text [lindex $unit 0]
        while {$position < $count && [lindex $kit_units $position 0] ne $text} {
            lappend missing [lindex $kit_units $position]
            incr position
        }
        if {$position == $count} {
            fail "$label: not in the kit in this order: [string range [lindex [split $text \n] 0] 0 80]"
            return
        }
        incr position
    }
    lappend missing {*}[lrange $kit_units $position end]
    set gone 0
    foreach unit $missing {
        lassign $unit text removable
        if {[string trim $text] eq ""} continue
        if {!$removable} {
            fail "$label: kit statement missing: [string range [lindex [split $text \n] 0] 0 80]"
            continue
        }
        incr gone
    }
    set left 0
    foreach unit $derived_units {
        if {[lindex $unit 1] && [string trim [lindex $unit 0]] ne ""} { incr left }
    }
    if {$left} { fail "$label: $left statements of removed layers remain" }
    puts "  $label: [llength $derived_units] units kept, $gone removed"
}

# LEF statements as units
proc lef_units {lines} {
    set units {}
    set block {}
    foreach line $lines {
        if {![llength $block]} {
            if {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS|LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\M\s*(\S*)} $line -> kind name]} {
                set block [list $line]
                set end [expr {$name eq "" ? $kind : $name}]
                continue
            }
            lappend units [list $line 0]
            continue
        }
        lappend block $line
        if {![regexp {^\s*END\s+(\S+)\s*$} $line -> closing] || $closing ne $end} continue
        set text [join $block \n]
        set removable 0
        if {$kind eq "LAYER" && $name in $::removed} { set removable 1 }
        if {$kind in {VIA VIARULE}} {
            foreach {-> layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {
                if {$layer in $::removed} { set removable 1 }
            }
        }
        lappend units [list $text $removable]
        set block {}
    }
    if {[llength $block]} { lappend units [list [join $block \n] 0] }
    return $units
}

# Lines as units, removable where the test says
proc line_units {lines test} {
    set units {}
    foreach line $lines {
        lappend units [list $line [apply $test $line]]
    }
    return $units
}

# KLayout layer properties as units
proc lyp_units {lines} {
    set units {}
    set entry {}
    foreach line $lines {
        if {$line eq " <properties>"} {
            set entry [list $line]
            continue
        }
        if {![llength $entry]} {
            lappend units [list $line 0]
            continue
        }
        lappend entry $line
        if {$line ne " </properties>"} continue
        set text [join $entry \n]
        set removable [expr {[regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} $text -> layer] && $layer in $::removed}]
        lappend units [list $text $removable]
        set entry {}
    }
    return $units
}

# KLayout technology, with the layer map split into its entries
proc lyt_units {lines} {
    set units {}
    foreach line $lines {
        if {[regexp {^(.*layer_map\()(.*)(\).*)$} $line -> head entries tail]} {
            lappend units [list $head 0]
            foreach entry [split $entries ";"] {
                lappend units [list $entry [expr {[regexp {^'([^.:' ]+)} $entry -> layer] && $layer in $::removed}]]
            }
            lappend units [list $tail 0]
            continue
        }
        lappend units [list $line [names_removed $line]]
    }
    return $units
}

# Extraction rules as sections, each {header body}
proc rcx_sections {lines} {
    set sections {}
    set header ""
    set body {}
    foreach line $lines {
        if {[regexp {^Metal\s} $line] || [regexp {^END DensityModel} $line]} {
            if {$header ne ""} { lappend sections [list $header [join $body \n]] }
            set header $line
            set body {}
            continue
        }
        if {$header ne ""} { lappend body $line }
    }
    if {$header ne ""} { lappend sections [list $header [join $body \n]] }
    return $sections
}

puts "tech check: $derived against $kit"

# Technology LEF
set kit_lef [read_lines $kit/lef/asap7_tech_1x_201209.lef]
set derived_lef [read_lines $derived/asap7_tech_7m.lef]
compare_units "LEF" [lef_units $kit_lef] [lef_units $derived_lef]
foreach line $derived_lef {
    if {[names_removed $line]} {
        fail "LEF: removed name remains: [string trim $line]"
        break
    }
}
foreach layer [concat $routing {V1 V2 V3 V4 V5 V6}] {
    if {[lsearch -regexp $derived_lef "^LAYER $layer\\s*\$"] < 0} { fail "LEF: layer $layer is missing" }
}

# Flow settings
compare_units "tracks" [line_units [read_lines $kit/openRoad/make_tracks.tcl] {{line} {
    expr {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni $::routing}
}}] [line_units [read_lines $derived/make_tracks.tcl] {{line} {
    expr {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni $::routing}
}}]
compare_units "setRC" [line_units [read_lines $kit/setRC.tcl] {{line} { names_removed $line }}] \
    [line_units [read_lines $derived/setRC.tcl] {{line} { names_removed $line }}]
compare_units "lyt" [lyt_units [read_lines $kit/KLayout/asap7.lyt]] [lyt_units [read_lines $derived/asap7.lyt]]
compare_units "lyp" [lyp_units [read_lines $kit/KLayout/asap7.lyp]] [lyp_units [read_lines $derived/asap7.lyp]]
foreach file {make_tracks.tcl setRC.tcl asap7.lyt asap7.lyp} {
    foreach line [read_lines $derived/$file] {
        if {[names_removed $line]} {
            fail "$file: removed name remains: [string range [string trim $line] 0 80]"
            break
        }
    }
}

# Extraction rules: the kit's sections without levels 8, 9 and 10 (M8, M9 and the pad layer)
set kit_rules [read_lines $kit/rcx_patterns.rules]
set derived_rules [read_lines $derived/rcx_patterns.rules]
set expected {}
foreach section [rcx_sections $kit_rules] {
    lassign $section header body
    set numbers [regexp -all -inline {\d+} $header]
    if {8 in $numbers || 9 in $numbers || 10 in $numbers} continue
    lappend expected [list $header $body]
}
set found [rcx_sections $derived_rules]
if {$found ne $expected} {
    set index 0
    foreach want $expected have $found {
        if {$want ne $have} {
            fail "rcx: section $index ([lindex $have 0]) differs from the kit's ([lindex $want 0])"
            break
        }
        incr index
    }
} else {
    puts "  rcx: [llength $found] sections match the kit's without levels 8, 9 and 10"
}
if {[lsearch -regexp $derived_rules {^LayerCount 7$}] < 0} { fail "rcx: LayerCount is not 7" }
set head_kit [lrange $kit_rules 0 [lsearch -regexp $kit_rules {^Metal\s}]-1]
set head_derived [lrange $derived_rules 0 [lsearch -regexp $derived_rules {^Metal\s}]-1]
if {[lsearch -inline -all -not -regexp $head_kit {^LayerCount}] ne [lsearch -inline -all -not -regexp $head_derived {^LayerCount}]} {
    fail "rcx: header differs from the kit's"
}

# Platform copy
foreach {copy file} {
    lef/asap7_tech_1x_201209.lef asap7_tech_7m.lef
    openRoad/make_tracks.tcl make_tracks.tcl
    setRC.tcl setRC.tcl
    rcx_patterns.rules rcx_patterns.rules
    KLayout/asap7.lyt asap7.lyt
    KLayout/asap7.lyp asap7.lyp
} {
    if {[read_lines $derived/platform/$copy] ne [read_lines $derived/$file]} {
        fail "platform: $copy is not the derived $file"
    }
}

if {[llength $failures]} {
    puts "tech check: FAIL ([llength $failures] findings)"
    exit 1
}
puts "tech check: PASS"
