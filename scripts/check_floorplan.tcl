# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/pin_order.tcl

set failures 0

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the layout views and the placed design
set platform $::env(TECH_DIR)
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)
puts "checking $::env(CHECK_DEF)"

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::units}]
}

# Compare the flow's settings with the targets
set targets [list core_utilization 0.52 die_aspect 2.0 min_routing_layer M2 max_routing_layer M7 scan_chains 16 \
  scan_domains {core_clk 15 reg_clk 1}]
set wrong {}
dict for {name want} $targets {
  set have [set $name]
  if {[string is double -strict $want] ? $have != $want : $have ne $want} {
    lappend wrong "$name is $have, not $want"
  }
}
report settings [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {; }] : "targets match"}]

# Check the outline: 2:1, long edge south
set width [um [$die dx]]
set height [um [$die dy]]
report outline [expr {abs($width - $die_aspect * $height) <= 0.001 && $width > $height}] \
  [format "die %.3f x %.3f um, ratio %.4f" $width $height [expr {$width / $height}]]

# Check the starting utilization on the floorplan stage's database
# Cells there are the synthesized netlist after the scan swap, before any repair; taps (SOURCE
# DIST) are left out. Its outline must be the placed one's.
set start_def $::env(STARTING_DEF)
set file [open $start_def]
set text [read $file]
close $file
set cell_area 0.0
set macro_area 0.0
set channel_caps {}
set in_components 0
foreach line [split $text "\n"] {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {[regexp {^\s*- PLACEMENT \+ PARTIAL ([0-9.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> density x0 y0 x1 y1]} {
    lappend channel_caps [list $density $x0 $y0 $x1 $y1]
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set start_die [list $x0 $y0 $x1 $y1]
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name] && ![string match "*SOURCE DIST*" $line]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$start_def: unknown cell $master_name"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
if {![info exists start_die]} {
  error "$start_def: no DIEAREA"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set same_die [expr {$start_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
report utilization [expr {abs($starting - 100.0 * $core_utilization) <= 1.0 && $same_die}] \
  [format "starting %.2f%% (cells %.1f, macros %.1f over core %.1f um2)%s" $starting $cell_area $macro_area \
    $core_area [expr {$same_die ? "" : ", outline differs from the floorplan's"}]]

# Measure the placed utilization, taps and repairs included
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO placed utilization %.2f%% with taps and repairs" [expr {100.0 * $placed_area / $core_area}]]

# Check the macros: one row on the north edge, R0 or MY, on grid, apart, as many as the settings give
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set flush [[$tech findLayer M4] getPitch]
set faults {}
set rows_y {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    lappend faults "$name is [$inst getOrient]"
  }
  if {[$core yMax] - [$box yMax] >= $flush || [$box yMax] > [$core yMax]} {
    lappend faults "$name top is [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um from the core's north edge"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend faults "$name leaves the core"
  }
  dict set rows_y [$box yMin] 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[dict size $rows_y] > 1} {
  lappend faults "the macros stand in [dict size $rows_y] rows"
}
report macros [expr {[llength $macros] == $macro_count && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[llength $macros] macros, one north row, R0 or MY"}]

# Check the keep-outs: rows cut back from each pin edge and south side, and a density cap
# in front of each pin edge for global placement (kept in the floorplan's database)
set faults {}
set halo_x [expr {round($row_halo_pin_side * $units)}]
set halo_y [expr {round($macro_halo_south * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  set x0 [expr {$pins_west ? [$box xMin] - $halo_x : [$box xMin]}]
  set x1 [expr {$pins_west ? [$box xMax] : [$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < [$box yMax] && [$row_box yMax] > $y0} {
      lappend faults "row [$row getName] runs into the keep-out of $name"
      break
    }
  }
  set capped 0
  foreach cap $channel_caps {
    lassign $cap density cap_x0 cap_y0 cap_x1 cap_y1
    set near [expr {$pins_west ? [$box xMin] - $cap_x1 : $cap_x0 - [$box xMax]}]
    if {$density < 100 && $near >= 0 && $near <= 2 * $halo_x && $cap_y0 < [$box yMax] && $cap_y1 > [$box yMin]} {
      set capped 1
    }
  }
  if {!$capped} {
    lappend faults "no density cap in front of the pins of $name"
  }
}
report keepouts [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "halos, and [llength $channel_caps] channel caps in the floorplan"}]

# Check each port's edge, layer and place against the pin order file
# A pin may move onto a track, but never by half the pitch of its group, which keeps the order.
set faults {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    dict set ports [string map {\\ ""} [$bterm getName]] $bterm
  }
}
set listed 0
foreach line [pin_order_lines $::env(PIN_ORDER)] {
  if {[lindex $line 0] ne "straps"} {
    dict set tolerance [lindex $line 0] [expr {abs([lindex $line 3]) / 2.0}]
  }
}
foreach pin [read_pin_order $::env(PIN_ORDER) $width $height] {
  lassign $pin port edge layer position
  incr listed
  if {![dict exists $ports $port]} {
    lappend faults "$port is not in the design"
    continue
  }
  set bpins [[dict get $ports $port] getBPins]
  dict unset ports $port
  if {[llength $bpins] != 1} {
    lappend faults "$port has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {$edge eq "south"} {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
    set along [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  } else {
    set on_edge [expr {[$box xMin] == [$die xMin]}]
    set along [um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  }
  if {!$on_edge} {
    lappend faults "$port is not on the $edge edge"
  } elseif {abs($along - $position) > [dict get $tolerance $edge]} {
    lappend faults [format "%s lies at %.3f um, not %.3f" $port $along $position]
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    lappend faults "$port is on [[$box getTechLayer] getName], not $layer"
  }
}
foreach port [dict keys $ports] {
  lappend faults "$port is missing from the pin order file"
}
report pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "$listed ports on their edges, in order"}]

# Check the supply pins: M7 straps ending at the north and south edges only
lassign [read_strap_order $::env(PIN_ORDER)] strap_layer strap_width strap_pitch strap_offset
set faults {}
set count 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne $strap_layer} {
        lappend faults "$name has a pin on [[$box getTechLayer] getName]"
      } elseif {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
        lappend faults "$name has a pin off the north and south edges"
      } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend faults "$name has a pin the height of the die"
      } elseif {abs([um [$box getDX]] - $strap_width) > 0.001} {
        lappend faults "$name has a pin [um [$box getDX]] um wide"
      }
    }
  }
}
report supply_pins [expr {$count > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$count $strap_layer strap ends"}]

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { incr inputs }
      OUTPUT  { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![regexp {^(ICG|TIE)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set depth 0
  while {[llength $queue] > 0 && $depth < 20} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set port [string map {\\ ""} [$bterm getName]]
        if {[string match {scan_out\[*\]} $port]} {
          lappend found [list port $port]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[is_repeater [$inst getMaster]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set queue $next
    incr depth
  }
  return $found
}

# Trace a clock or enable pin back through repeaters and clock gates to its port
proc source_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [$driver getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [input_net $driver]
    } else {
      return ""
    }
  }
  return ""
}

# Check the scan chains: each from scan_in[i] to scan_out[i], in one clock domain
set faults {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set domains {}
set port_domain {}
foreach {clock count} $scan_domains {
  lappend port_domain {*}[lrepeat $count $clock]
}
set by_name {}
foreach bterm [$block getBTerms] {
  dict set by_name [string map {\\ ""} [$bterm getName]] $bterm
}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {![dict exists $by_name "scan_in\[$index\]"]} {
    lappend faults "no port scan_in\[$index\]"
    continue
  }
  set input [dict get $by_name "scan_in\[$index\]"]
  set net [$input getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend faults "chain $index reaches [llength $next] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict get $flops $name]} {
      lappend faults "chain $index passes $name twice"
      break
    }
    dict set flops $name 1
    incr length
    dict set clocks [source_port [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at '$end'"
  }
  if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
    lappend faults "chain $index spans clocks {[dict keys $clocks]}"
  } elseif {[dict keys $clocks] ne [lindex $port_domain $index]} {
    lappend faults "chain $index is on [dict keys $clocks], not [lindex $port_domain $index]"
  } else {
    dict lappend domains [dict keys $clocks] $length
  }
}
dict for {name seen} $flops {
  if {!$seen} {
    lappend faults "$name is on no chain"
    break
  }
}
foreach {clock count} $scan_domains {
  set lengths [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
  if {[llength $lengths] != $count} {
    lappend faults "$clock has [llength $lengths] chains, not $count"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "$clock chains run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
}
report scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$scan_chains chains over [dict size $flops] flops: $domains"}]

# Check that every scan enable and clock gate test enable comes from scan_en
set faults {}
set enables 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    incr enables
    set port [source_port [[$inst findITerm SE] getNet]]
    if {$port ne "scan_en"} {
      lappend faults "[$inst getName]/SE comes from '$port'"
    }
  }
}
report scan_enable [expr {$enables > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : "$enables SE pins on scan_en"}]

# Check that nothing lies above the top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
proc above_top {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] > $::top_level}]
  }
  set upper [$layer getUpperLayer]
  return [expr {$upper ne "NULL" && [$upper getRoutingLevel] > $::top_level}]
}
set faults {}
foreach grid [$block getTrackGrids] {
  if {[above_top [$grid getTechLayer]]} {
    lappend faults "tracks on [[$grid getTechLayer] getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [above_top $layer]} {
          lappend faults "[$net getName] wire on [$layer getName]"
        }
      }
    }
  }
}
report layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "signals $min_routing_layer to $max_routing_layer, nothing above $max_routing_layer"}]

# Report and end
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
