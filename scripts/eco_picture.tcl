# Picture of the ECO's cells

# Run inside the viewer, which alone colours cells by group
if {![gui::enabled]} {
  set script [info script]
  set failed 0
  gui::show [list apply {{script} {
    if {[catch {uplevel #0 [list source $script]} message]} {
      puts "eco picture: FAIL $message"
      set ::failed 1
    }
    gui::hide
  }} $script] false
  exit $failed
}

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units_per_um}]
set die_height [expr {double([$die yMax]) / $units_per_um}]

# Name the start's cells from its DEF
set standing {}
set channel [open $::env(START_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set standing [string map {\\ ""} $name] 1
  }
}
close $channel
if {[dict size $standing] == 0} {
  error "no cells in $::env(START_DEF)"
}

# Name the patch's cells from the edit list
set patch {}
set channel [open $::env(PATCH_EDITS)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "cell"} {
    dict set patch [lindex $line 1] [lindex $line 2]
  }
}
close $channel

# Sort the added cells: the patch by unit, its registers, the input buffers and the repair's cells
set units $::env(PATCH_UNITS)
set groups {flops {}}
foreach unit $units {
  dict set groups $unit {}
}
dict set groups other {}
dict set groups ports {}
dict set groups repair {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $standing $name] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[dict exists $patch $name]} {
    if {[regexp {^(DFF|SDF)} [dict get $patch $name]]} {
      set group flops
    } else {
      set group other
      foreach unit $units {
        if {[string match $unit/* $name]} {
          set group $unit
        }
      }
    }
  } elseif {[string match $::env(PORT_PREFIX)* $name]} {
    set group ports
  } else {
    set group repair
  }
  dict lappend groups $group [$inst getName]
}

# Highlight each group in its own colour over the standing cells
# The units take the highlight groups left free by the others, in turn.
set legend {flops 1 #ffff00 "new scan flops"}
foreach unit $units number {7 4 2 5 6} colour {#0000ff #ff0000 #00ffff #808080 #ffffff} {
  if {$unit ne ""} {
    lappend legend $unit $number $colour "patch in $unit"
  }
}
lappend legend other 8 #ffa500 "patch elsewhere" ports 0 #00ff00 "input buffers at the pins" \
  repair 3 #ff00ff "repair buffers and ties"
set y [expr {$die_height - 3}]
foreach {group number colour text} $legend {
  set names [dict get $groups $group]
  foreach name $names {
    gui::highlight_inst $name $number
  }
  add_label -position [list [expr {$die_width + 4}] $y] -anchor "left center" -color $colour -size 12 \
    "$text, [llength $names]"
  set y [expr {$y - 4.5}]
  puts [format "eco picture: %-8s %5d cells" $group [llength $names]]
}
set options {}
foreach option [list {* false} {{Shape Types/*} true} {Misc/Labels true} {{Misc/Scale bar} true} {Instances/* true} \
                  {Instances/StdCells/* true} {Instances/Physical/* false}] {
  lappend options -display_option $option
}
set out $::env(PICTURE)
save_image -width 1600 -area [list -2 -2 [expr {$die_width + 60}] [expr {$die_height + 4}]] {*}$options $out
puts "eco picture: $out, [expr {[file size $out] / 1024}] KB"
