# Abstract check against the layout

# Usage: tclsh scripts/check_lef.tcl ABSTRACT.lef FINAL.def TECH.lef PIN_ORDER
lassign $argv lef_path def_path tech_path pin_order_path
if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/check_lef.tcl ABSTRACT.lef FINAL.def TECH.lef PIN_ORDER"
  exit 2
}
source [file join [file dirname [info script]] .. flow pin_order.tcl]

set failures 0
proc report {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read the routing layers of the technology, bottom first
proc read_routing_layers {path} {
  set layers {}
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
      lappend layers $name
      set name ""
    }
  }
  return $layers
}

# Read the macro of the abstract: size, pins and obstructions, in database units
proc read_abstract {path units} {
  set text [regsub -all -line {#.*$} [read_text $path] ""]
  set words [regexp -all -inline {\S+} $text]
  set abstract [dict create macros {} pins {} obstructions {}]
  set count [llength $words]
  set pin ""
  set section ""
  set layer ""
  for {set at 0} {$at < $count} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      MACRO {
        dict lappend abstract macros [lindex $words [incr at]]
      }
      CLASS {
        dict set abstract class [lindex $words [incr at]]
      }
      SIZE {
        dict set abstract size [list [to_units [lindex $words $at+1] $units] [to_units [lindex $words $at+3] $units]]
        incr at 3
      }
      PIN {
        set pin [lindex $words [incr at]]
        set section pin
        dict set abstract pins $pin [dict create direction "" use SIGNAL shapes {}]
      }
      DIRECTION - USE {
        if {$section eq "pin"} {
          dict set abstract pins $pin [string tolower $word] [lindex $words [incr at]]
        }
      }
      OBS {
        set section obs
        set layer ""
      }
      LAYER {
        set layer [lindex $words [incr at]]
      }
      RECT {
        set box [lmap value [lrange $words $at+1 $at+4] {to_units $value $units}]
        if {[lindex $words $at+5] ne ";"} {
          error "$path: a RECT that is not four numbers, near word $at"
        }
        incr at 5
        if {$layer eq ""} {
          error "$path: a RECT before any LAYER, near word $at"
        }
        if {$section eq "pin"} {
          set shapes [dict get $abstract pins $pin shapes]
          dict set abstract pins $pin shapes [lappend shapes [list $layer {*}$box]]
        } elseif {$section eq "obs"} {
          dict set abstract obstructions $layer [concat [expr {[dict exists $abstract obstructions $layer] ?
            [dict get $abstract obstructions $layer] : {}}] [list $box]]
        } else {
          error "$path: a RECT outside a pin or the obstructions"
        }
      }
      POLYGON - VIA {
        error "$path: $word is not read by this check"
      }
      END {
        set next [lindex $words $at+1]
        if {$section eq "pin" && $next eq $pin} {
          set section ""
          incr at
        } elseif {$section eq "obs"} {
          set section ""
        }
      }
    }
  }
  return $abstract
}

proc to_units {value units} {
  if {![string is double -strict $value]} {
    error "not a number: $value"
  }
  return [expr {round($value * $units)}]
}

# Read the die, the rows, the pins and the supply straps of the final DEF
proc read_layout {path candidate_layers} {
  set text [read_text $path]
  set layout [dict create pins {} straps {} layers {}]
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "$path: no UNITS line"
  }
  dict set layout units $units
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "$path: no rectangular DIEAREA"
  }
  dict set layout die [list $x0 $y0 $x1 $y1]
  set row_x {}
  foreach {match x} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) -?\d+ } $text] {
    lappend row_x $x
  }
  if {[llength $row_x] == 0} {
    error "$path: no ROW lines, so the core's west edge is unknown"
  }
  dict set layout core_x0 [tcl::mathfunc::min {*}$row_x]

  # Pins, each port placed with orientation N
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "$path: no PINS section"
  }
  set name ""
  set shapes {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
      set name [string map {\\ ""} $name]
      set direction [expr {[regexp {DIRECTION (\S+)} $rest -> value] ? $value : ""}]
      set use [expr {[regexp {USE (\S+)} $rest -> value] ? $value : "SIGNAL"}]
      dict set layout pins $name [dict create direction $direction use $use shapes {}]
      set pending {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
      lappend pending [list $layer $a $b $c $d]
    } elseif {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "$path: pin $name has the orientation $orient, which this check does not read"
      }
      set placed [dict get $layout pins $name shapes]
      foreach shape $pending {
        lassign $shape layer a b c d
        lappend placed [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
      }
      dict set layout pins $name shapes $placed
      set pending {}
    }
  }

  # Full-height straps of each supply net, by layer
  set start [string first "\nSPECIALNETS " $text]
  set end [string first "\nEND SPECIALNETS" $text]
  if {$start < 0 || $end < 0} {
    error "$path: no SPECIALNETS section"
  }
  set net ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)} $line \
          -> layer width x0 y0 x1 y1]} {
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      if {$x0 == $x1 && min($y0, $y1) <= [lindex [dict get $layout die] 1] &&
          max($y0, $y1) >= [lindex [dict get $layout die] 3]} {
        dict lappend layout straps [list $net $layer $x0 $width]
      }
    }
  }

  # Routing layers that carry wires
  foreach layer $candidate_layers {
    if {[string first "ROUTED $layer " $text] >= 0 || [string first "NEW $layer " $text] >= 0} {
      dict lappend layout layers $layer
    }
  }
  return $layout
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

if {[catch {
  puts "abstract check: $lef_path against $def_path"
  set routing [read_routing_layers $tech_path]
  if {[llength $routing] == 0} {
    error "$tech_path: no routing layer"
  }
  set layout [read_layout $def_path $routing]
  set units [dict get $layout units]
  set abstract [read_abstract $lef_path $units]
  lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
  lassign [read_strap_order $pin_order_path] strap_layer strap_width strap_pitch strap_offset
} message]} {
  puts "FAIL read: $message"
  exit 1
}

# Check the outline
set faults {}
if {[dict get $abstract macros] ne "tx_scoreboard"} {
  lappend faults "macros [join [dict get $abstract macros] { }], not tx_scoreboard alone"
}
if {![dict exists $abstract class] || [dict get $abstract class] ne "BLOCK"} {
  lappend faults "the macro is not of class BLOCK"
}
set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
if {![dict exists $abstract size] || [dict get $abstract size] ne $die_size} {
  lappend faults "SIZE differs from the DEF's die"
}
if {$die_x0 != 0 || $die_y0 != 0} {
  lappend faults "the DEF's die does not start at the origin"
}
report outline [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] :
  "[um [lindex $die_size 0]] x [um [lindex $die_size 1]] um, as the DEF's die"}]

# Check the signal pins against the DEF and the pin order file
set faults {}
set lef_signals {}
set lef_supplies {}
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set lef_supplies $name $pin
  } else {
    dict set lef_signals $name $pin
  }
}
set def_signals {}
set def_supplies {}
dict for {name pin} [dict get $layout pins] {
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set def_supplies $name $pin
  } else {
    dict set def_signals $name $pin
  }
}
foreach name [lsort -dictionary [dict keys $def_signals]] {
  if {![dict exists $lef_signals $name]} {
    lappend faults "$name is missing from the abstract"
    continue
  }
  set want [dict get $def_signals $name]
  set have [dict get $lef_signals $name]
  if {[dict get $have direction] ne [dict get $want direction]} {
    lappend faults "$name is [dict get $have direction], not [dict get $want direction]"
  }
  if {[lsort [dict get $have shapes]] ne [lsort [dict get $want shapes]]} {
    set shape [lindex [dict get $have shapes] 0]
    lappend faults "$name differs from the DEF: [lindex $shape 0] at [join [lmap value [lrange $shape 1 end] {um $value}] { }]"
  }
}
foreach name [dict keys $lef_signals] {
  if {![dict exists $def_signals $name]} {
    lappend faults "$name is not a port of the layout"
  }
}
set tolerance [dict create]
foreach line [pin_order_lines $pin_order_path] {
  set edge [lindex $line 0]
  if {$edge ne "straps"} {
    set half [expr {abs([lindex $line 3]) / 2.0}]
    dict set tolerance $edge [expr {[dict exists $tolerance $edge] ? min($half, [dict get $tolerance $edge]) : $half}]
  }
}
set ordered 0
foreach entry [read_pin_order $pin_order_path [expr {double($die_x1 - $die_x0) / $units}] \
                 [expr {double($die_y1 - $die_y0) / $units}]] {
  lassign $entry name edge layer position
  incr ordered
  if {![dict exists $lef_signals $name]} {
    lappend faults "$name of the pin order file is missing from the abstract"
    continue
  }
  set shapes [dict get $lef_signals $name shapes]
  if {[llength $shapes] != 1} {
    lappend faults "$name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
  if {$edge eq "south"} {
    set on_edge [expr {$y0 == $die_y0}]
    set along [expr {($x0 + $x1) / 2.0 / $units}]
  } else {
    set on_edge [expr {$x0 == $die_x0}]
    set along [expr {($y0 + $y1) / 2.0 / $units}]
  }
  if {$shape_layer ne $layer} {
    lappend faults "$name is on $shape_layer, not $layer"
  }
  if {!$on_edge} {
    lappend faults "$name is not on the $edge edge"
  } elseif {abs($along - $position) > [dict get $tolerance $edge] + 1e-6} {
    lappend faults [format "%s lies at %.3f um, not %.3f" $name $along $position]
  }
}
if {$ordered != [dict size $lef_signals]} {
  lappend faults "the pin order file lists $ordered ports and the abstract has [dict size $lef_signals]"
}
report pins [expr {[llength $faults] == 0}] [expr {[llength $faults] ?
  "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" :
  "[dict size $lef_signals] signal pins equal to the DEF's, each on its edge, layer and place in the pin order file"}]

# Check the layers: routing layers only, none above the strap layer, each wired layer closed
set faults {}
set top [lsearch -exact $routing $strap_layer]
if {$top < 0} {
  lappend faults "the strap layer $strap_layer is no routing layer of the technology"
}
set used {}
dict for {name pin} [dict get $abstract pins] {
  foreach shape [dict get $pin shapes] {
    dict set used [lindex $shape 0] 1
  }
}
foreach layer [dict keys [dict get $abstract obstructions]] {
  dict set used $layer 1
}
foreach layer [dict keys $used] {
  set index [lsearch -exact $routing $layer]
  if {$index < 0} {
    lappend faults "$layer is no routing layer of the technology"
  } elseif {$index > $top} {
    lappend faults "$layer lies above $strap_layer"
  }
}
set wired [dict get $layout layers]
set closed [lsort [dict keys [dict get $abstract obstructions]]]
foreach layer $wired {
  if {$layer ni $closed} {
    lappend faults "$layer carries wires in the DEF but has no obstruction"
  }
}
dict for {layer rects} [dict get $abstract obstructions] {
  if {$layer ni $wired} {
    lappend faults "$layer is obstructed but carries no wire in the DEF"
  }
  dict for {name pin} [dict get $abstract pins] {
    foreach shape [dict get $pin shapes] {
      if {[lindex $shape 0] ne $layer} {
        continue
      }
      foreach rect $rects {
        if {[overlaps $rect [lrange $shape 1 4]]} {
          lappend faults "an obstruction on $layer covers the pin $name"
          break
        }
      }
    }
  }
}
report layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
  "obstructions on [join $closed { }], the layers the DEF wires, none over a pin, nothing above $strap_layer"}]

# Check the supply pins against the DEF and the straps line
# VSS straps lie at the core's west edge plus the offset plus whole pitches, VDD straps half a pitch east.
set faults {}
set width [expr {round($strap_width * $units)}]
set pitch [expr {round($strap_pitch * $units)}]
set first [expr {[dict get $layout core_x0] + round($strap_offset * $units)}]
set summary {}
foreach {name use phase} [list VSS GROUND 0 VDD POWER [expr {$pitch / 2}]] {
  if {![dict exists $lef_supplies $name]} {
    lappend faults "no $name pin in the abstract"
    continue
  }
  if {[dict get $lef_supplies $name use] ne $use} {
    lappend faults "$name has the use [dict get $lef_supplies $name use], not $use"
  }
  if {![dict exists $def_supplies $name] ||
      [lsort [dict get $lef_supplies $name shapes]] ne [lsort [dict get $def_supplies $name shapes]]} {
    lappend faults "the $name pins differ from the DEF's"
  }
  set ends {south {} north {}}
  foreach shape [dict get $lef_supplies $name shapes] {
    lassign $shape layer x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {$layer ne $strap_layer} {
      lappend faults "$name has a pin on $layer"
    } elseif {$x1 - $x0 != $width} {
      lappend faults "$name has a pin [um [expr {$x1 - $x0}]] um wide, not $strap_width"
    } elseif {$y0 == $die_y0 && $y1 < $die_y1} {
      dict lappend ends south $centre
    } elseif {$y1 == $die_y1 && $y0 > $die_y0} {
      dict lappend ends north $centre
    } else {
      lappend faults "$name has a pin at [um $centre] um that is not a strap end at the north or south edge"
    }
  }
  set straps [lsort -integer [lmap strap [dict get $layout straps] {
    expr {[lindex $strap 0] eq $name && [lindex $strap 1] eq $strap_layer ? [lindex $strap 2] : [continue]}
  }]]
  set south [lsort -integer [dict get $ends south]]
  set north [lsort -integer [dict get $ends north]]
  if {$south ne $straps || $north ne $straps} {
    lappend faults "the $name pins at the south ([llength $south]) and north ([llength $north]) edges are not the\
      [llength $straps] full-height $strap_layer straps of the DEF"
  }
  set off_grid [lmap centre $south {expr {($centre - $first - $phase) % $pitch == 0 ? [continue] : $centre}}]
  if {[llength $straps] == 0} {
    lappend faults "no full-height $strap_layer strap of $name in the DEF"
  } elseif {[llength $off_grid] > 0} {
    lappend faults "$name straps at [um [lindex $off_grid 0]] um and [expr {[llength $off_grid] - 1}] more lie off\
      the straps line, which puts $name at [um [expr {$first + $phase}]] um plus whole pitches of $strap_pitch um"
  }
  lappend summary "[llength $straps] $name"
}
report straps [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 3] {; }] :
  "pins at both ends of [join $summary { and }] straps, [um $width] um wide, on the pitch and offset of the straps line"}]

if {$failures > 0} {
  puts "abstract check: FAIL, $failures of 4 checks"
  exit 1
}
puts "abstract check: PASS"
