# ECO edits: the functional patch

set block [ord::get_db_block]
set db [ord::get_db]

# Read the edit list
set patch_cells {}
set patch_pins {}
set patch_clocks {}
set patch_moves {}
set patch_removed {}
set channel [open $::env(PATCH_EDITS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell      { lappend patch_cells [lrange $words 1 2] }
    connect   { lappend patch_pins [lrange $words 1 3] }
    clock     { lappend patch_clocks [lrange $words 1 3] }
    move_load { lappend patch_moves [lrange $words 1 3] }
    remove    { lappend patch_removed [lindex $words 1] }
    default   { error "eco patch: unknown edit: $line" }
  }
}
close $channel
puts "eco patch: [llength $patch_cells] cells, [llength $patch_pins] pins, [llength $patch_moves] moved loads,\
  [llength $patch_removed] cells to remove"

# Find a net, making it where the patch names a new one
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match *$::eco_prefix* $name] && ![string match const* $name]} {
    error "eco patch: the routed design has no net $name"
  }
  return [odb::dbNet_create $::block $name]
}

# Make the new cells
# New registers become scan flops, since every flop of the design is one.
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco patch: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco patch: $name is already in the design"
  }

  # Escape the brackets of a register's name, as the design's own names have them
  dict set added $name [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}

# Join their pins
foreach entry $patch_pins {
  lassign $entry name pin net_name
  set iterm [[dict get $added $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco patch: $name has no pin $pin"
  }
  $iterm connect [patch_net $net_name]
}

# Move the changed registers' inputs onto the new logic
foreach entry $patch_moves {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}

# Remove the cells that nothing reads any more, and their output nets
foreach name $patch_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no cell $name to remove"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Tie constant inputs
# Each constant input gets a tie cell of its own, as the rest of the design has.
foreach net_name {const0 const1} tie {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set index 0
  foreach iterm [$net getITerms] {
    set own [odb::dbNet_create $block "${::eco_prefix}${net_name}_$index"]
    $iterm disconnect
    $iterm connect $own
    set cell [odb::dbInst_create $block [$db findMaster $tie] "${::eco_prefix}tie_${net_name}_$index"]
    [$cell findITerm $pin] connect $own
    dict set added [$cell getName] $cell
    incr index
  }
  odb::dbNet_destroy $net
}

# Place each new cell at the mean of the standing pins it joins, then of its new neighbours
# Cells that join only new cells take their neighbours' mean, over a few passes, so that a cone
# gathers between the registers and loads it joins.
proc pin_xy {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# With eco_place_by_drivers, an input counts only its driver and an output its loads, and an input port
# counts only where the cell joins no standing cell: a port's early arrival leaves time for its wire,
# so the cell stays beside the late logic that it joins.
set standing {}
dict for {name inst} $added {
  set points {}
  set port_points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $added [string map {\\ ""} [$owner getName]]] || ![$owner isPlaced]} {
        continue
      }
      if {$::eco_place_by_drivers && [$iterm isInputSignal] != [$other isOutputSignal]} {
        continue
      }
      lappend points [pin_xy $other]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend port_points [list $x $y]
      }
    }
  }
  if {!$::eco_place_by_drivers || [llength $points] == 0} {
    set points [concat $points $port_points]
  }
  dict set standing $name $points
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set place {}
dict for {name points} $standing {
  if {[llength $points] > 0} {
    dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                               [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  } else {
    dict set place $name $middle
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set next {}
  dict for {name inst} $added {
    set points [dict get $standing $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [string map {\\ ""} [[$other getInst] getName]]
        if {$owner ne $name && [dict exists $added $owner]} {
          lappend points [dict get $place $owner]
        }
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $place $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                              [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set place $next
}
dict for {name inst} $added {
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Hang each new register on the clock leaf of the nearest standing register of its clock
# A standing flop qualifies when its clock comes from the same port or clock gate as the new register's
# in the patched synthesis, through buffers and inverters only, so the tree only gains sinks at leaves.
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::clock_roots [$net getName]]} {
    return [dict get $::clock_roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [string map {\\ ""} [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      set root [string map {\\ ""} [$inst getName]]
    } else {
      set root [clock_root [lindex $inputs 0]]
    }
  }
  dict set ::clock_roots [$net getName] $root
  return $root
}
set clock_roots {}

set standing_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $added [string map {\\ ""} [$inst getName]]]} {
    lappend standing_flops $inst
  }
}
proc nearest_flop {inst flops} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $flops {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach entry $patch_clocks {
  lassign $entry name pin root
  set inst [dict get $added $name]
  set same {}
  foreach other $standing_flops {
    if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
      lappend same $other
    }
  }
  if {[llength $same] == 0} {
    error "eco patch: no standing flop is clocked from $root, as $name must be"
  }
  set neighbour [nearest_flop $inst $same]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm $pin] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "eco patch: $name clocked from $root at [$leaf getName], beside [$neighbour getName]"
}

# Stitch each new register into the chain that passes nearest
# It goes in after the nearest standing flop whose output feeds the next scan input, so the chain
# gains one flop and one inversion.
set chained {}
foreach inst $standing_flops {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend chained $inst
      break
    }
  }
}
foreach entry $patch_clocks {
  set inst [dict get $added [lindex $entry 0]]
  set previous [nearest_flop $inst $chained]
  set net [[$previous findITerm QN] getNet]
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
      break
    }
  }
  $next disconnect
  [$inst findITerm SI] connect $net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_[$inst getName]_qn"]
  }
  $next connect [$output getNet]
  lappend chained $inst
  puts "eco patch: [$inst getName] stitched after [$previous getName]"
}
puts "eco patch: [dict size $added] cells placed, [llength $patch_clocks] registers clocked and stitched"
