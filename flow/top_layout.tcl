# Trial top in layout on the block's abstract

set platform $::env(TECH_DIR)
set out $::env(TOP_LAYOUT_DIR)
set abstract $::env(TOP_ABSTRACT)
set_thread_count $::env(THREADS)
file mkdir $out/reports
file delete -force $out/reports/checks.rpt
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/pin_order.tcl
set start [clock seconds]

# Report a step's progress with the time since the start
proc progress {text} {
  puts [format "top layout: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

# Read the technology, the cells, the abstract and the top netlist
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
read_verilog $::env(TOP_NETLIST)
link_design tx_scoreboard_top

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sb [$block findInst u_sb]
if {$sb eq "NULL" || ![[$sb getMaster] isBlock]} {
  error "top layout: no block instance u_sb of the abstract's macro"
}
set sb_master [$sb getMaster]
set sb_width [expr {double([$sb_master getWidth]) / $units}]
set sb_height [expr {double([$sb_master getHeight]) / $units}]
progress [format "abstract %s, %.3f x %.3f um" [$sb_master getName] $sb_width $sb_height]

# Count the block's signal pins on each edge, and the stretch of the edge that they take
# A pin on neither edge is left to the routing checks, which must find it unreached.
set edge_pins {south 0 west 0 other 0}
set spans {}
foreach mterm [$sb_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == 0} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    dict incr edge_pins other
    puts "top layout: the block's pin [$mterm getName] lies on neither the south nor the west edge"
    continue
  }
  dict incr edge_pins $edge
  if {![dict exists $spans $edge]} {
    dict set spans $edge [list $position $position]
  }
  lassign [dict get $spans $edge] low high
  dict set spans $edge [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
}
foreach edge {south west} {
  if {[dict get $edge_pins $edge] == 0} {
    error "top layout: the block has no signal pin on its $edge edge"
  }
  lassign [dict get $spans $edge] low high
  dict set spans $edge [expr {max(double($high - $low) / $units, 1.0)}]
}

# Sum the neighbour cells' area
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cell_count
}

# Size each margin for its share of the cells
# The cells go to each margin in proportion to the block's pins on that edge, and lie along the
# stretch of the edge that those pins take. A margin is as deep as its cells need there at the
# neighbours' utilization, plus the halo that keeps the rows off the block; the west margin's rows
# run across it, so it also holds their two end caps. The block's corner is then rounded up so that
# its pins fall on the top's tracks (M5 every 0.048 um along the south edge, M4 along the west) and
# its west edge on a site.
set neighbour_utilization 0.40
set block_halo 0.54
set site_master NULL
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set site_width [expr {double([$site_master getWidth]) / $units}]
set pin_pitch 0.048
proc grid_step {a b} {
  set a [expr {round($a * 1000)}]
  set b [expr {round($b * 1000)}]
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b / 1000.0}]
}
set x_step [grid_step $pin_pitch $site_width]
set y_step $pin_pitch
set pins_total [expr {[dict get $edge_pins south] + [dict get $edge_pins west]}]
set end_cap [expr {double([[$db findMaster $tap_cell] getWidth]) / $units}]
set south_depth [expr {$cell_area * [dict get $edge_pins south] / $pins_total / $neighbour_utilization /
  [dict get $spans south] + $block_halo}]
set west_depth [expr {$cell_area * [dict get $edge_pins west] / $pins_total / $neighbour_utilization /
  [dict get $spans west] + $block_halo + 2 * $end_cap}]
set sb_x [expr {ceil(($core_margin + $west_depth) / $x_step - 1e-9) * $x_step}]
set sb_y [expr {ceil(($core_margin + $south_depth) / $y_step - 1e-9) * $y_step}]
set die_width [expr {$sb_x + $sb_width + $core_margin}]
set die_height [expr {$sb_y + $sb_height + $core_margin}]

# Floorplan the die with the block in its north-east corner
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$sb_x + $sb_width}] [expr {$sb_y + $sb_height}]]
source $platform/openRoad/make_tracks.tcl
$sb setOrigin [expr {round($sb_x * $units)}] [expr {round($sb_y * $units)}]
$sb setOrient R0
$sb setPlacementStatus FIRM
set margin_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $sb_width * $sb_height}]
progress [format "die %.3f x %.3f um, block at (%.3f, %.3f), margins %.3f um south and %.3f um west" \
  $die_width $die_height $sb_x $sb_y [expr {$sb_y - $core_margin}] [expr {$sb_x - $core_margin}]]
progress [format "%d neighbour cells, %.1f um2 in %.1f um2 of margin (%.1f%%); block pins: %d south over %.1f um, %d west over %.1f um" \
  $cell_count $cell_area $margin_area [expr {100.0 * $cell_area / $margin_area}] \
  [dict get $edge_pins south] [dict get $spans south] [dict get $edge_pins west] [dict get $spans west]]

# Cut the rows around the block and add the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Lay the top's M7 straps onto the block's supply pins
# The pitch, width and offset are those recorded with the pin order, counted from the block's core,
# and the check below holds the abstract's pins to them. The abstract obstructs M7 over the block
# between its pin windows, so each strap runs from the die's edge across the margin onto the pin
# and stops short of the obstruction, 1.08 um inside the block. The neighbour cells' rails are not
# joined to them.
lassign [read_strap_order $::env(PIN_ORDER)] strap_layer strap_width strap_pitch strap_offset
set strap_layer [[ord::get_db_tech] findLayer $strap_layer]
set pin_depth [expr {round($core_margin * $units)}]
set sb_box [$sb getBBox]
set die [$block getDieArea]
set half [expr {round($strap_width * $units / 2)}]
set core_east [expr {[$sb_box xMax] - round($core_margin * $units)}]
set strap_count 0
foreach {name type shift} {VSS GROUND 0 VDD POWER 0.5} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  for {set index 0} {1} {incr index} {
    set centre [expr {[$sb_box xMin] + round(($core_margin + $strap_offset + ($index + $shift) * $strap_pitch) * $units)}]
    if {$centre + $half > $core_east} {
      break
    }
    odb::dbSBox_create $swire $strap_layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] \
      [expr {[$sb_box yMin] + $pin_depth}] STRIPE
    odb::dbSBox_create $swire $strap_layer [expr {$centre - $half}] [expr {[$sb_box yMax] - $pin_depth}] \
      [expr {$centre + $half}] [$die yMax] STRIPE
    incr strap_count
  }
}
global_connect
progress "$strap_count straps on [$strap_layer getName], [format %.3f $strap_width] um wide, a pitch of $strap_pitch um"

# Place the top's ports on the west and south edges
set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:*

# Put the buffer that drives each of the block's clock pins beside that pin
# Left to the placer, it sits among the neighbours' leaves, and its long wire to the pin slows the edge that
# enters the block's tree, which puts some 20 ps of the block's insertion outside the path it shares with them.
foreach pin_name {core_clk reg_clk} {
  set buffer [$block findInst top_[string map {_clk ""} $pin_name]_leaf]
  set iterm [$sb findITerm $pin_name]
  if {$buffer eq "NULL" || $iterm eq "NULL"} {
    error "top layout: no clock buffer or no pin $pin_name"
  }
  set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set spot NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] <= [$sb_box xMin]} {
      set spot $row
    }
  }
  if {$spot eq "NULL"} {
    error "top layout: no row beside the block's pin $pin_name"
  }
  set box [$spot getBBox]
  set step [[$spot getSite] getWidth]
  set x [expr {[$box xMax] - round($end_cap * $units) - [[$buffer getMaster] getWidth]}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $step * $step}]
  $buffer setOrient [$spot getOrient]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus FIRM
  progress [format "clock buffer %s at (%.3f, %.3f), beside the pin" [$buffer getName] \
    [expr {double($x) / $units}] [expr {double([$box yMin]) / $units}]]
}

# Place the neighbour cells around the fixed block
global_placement -density [expr {$neighbour_utilization + 0.2}]
detailed_placement
check_placement -verbose

# Measure the rows' utilization, taps and end caps counted
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {$inst ne $sb} {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set row_utilization [format "rows %.1f um2, cells %.1f um2, utilization %.1f%%" $row_area $placed_area \
  [expr {100.0 * $placed_area / $row_area}]]
progress "cells placed, $row_utilization"

# Route globally, then in detail
# A router that stops is a failed route, and the checks below still judge what it left.
# A congested global route is routed again with its overflow, so that the detailed router and the
# checks show where it stays.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set route_error {}
if {[catch {global_route -congestion_report_file $out/reports/congestion.rpt} message]} {
  lappend route_error "global route: $message"
  global_route -allow_congestion -congestion_report_file $out/reports/congestion.rpt
}
progress "global route done"
file delete -force $out/reports/route_drc.rpt
if {[catch {tee -variable route_output [list detailed_route -output_drc $out/reports/route_drc.rpt \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]} message]} {
  lappend route_error "detailed route: $message"
  set route_output ""
}
progress "detailed route done"

write_db $out/top.odb
write_def $out/top.def

# Extract the top's wires for timing
# The derived rules hold one model, which serves every corner, as in the block's own extraction.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/top.spef
progress "parasitics of the top's nets in $out/top.spef"

# Apply a bad case's edit to the routed design
# The checks below must refuse it.
if {[info exists ::env(TOP_LAYOUT_CASE)] && $::env(TOP_LAYOUT_CASE) ne ""} {
  progress "case $::env(TOP_LAYOUT_CASE)"
  source $::env(TOP_LAYOUT_CASE)
}

# Checks
set verdicts {}
proc verdict {check passed text} {
  lappend ::verdicts [list [expr {$passed ? "PASS" : "FAIL"}] $check $text]
  puts "top layout: [expr {$passed ? "PASS" : "FAIL"}] $check: $text"
}

# Count the router's violations, in its report and in its last pass
set counted ""
if {[file exists $out/reports/route_drc.rpt]} {
  set file [open $out/reports/route_drc.rpt]
  set counted [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set reported [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_output]
set last [expr {[llength $reported] ? [lindex $reported end] : ""}]
set stops [expr {[llength $route_error] ? ", the router stopped: [join $route_error {; }]" : ""}]
if {$counted eq "" || $last eq ""} {
  verdict route 0 "no violation count from the router (report [expr {$counted eq "" ? "missing" : "read"}])$stops"
} else {
  verdict route [expr {$counted == 0 && $last == 0 && $stops eq ""}] "$last violations at the last pass, $counted in the report$stops"
}

# Keep every cell off the block
set under {}
foreach inst [$block getInsts] {
  if {$inst eq $sb} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$sb_box xMax] && [$box xMax] > [$sb_box xMin] && [$box yMin] < [$sb_box yMax] &&
      [$box yMax] > [$sb_box yMin]} {
    lappend under [$inst getName]
  }
}
verdict placement [expr {[llength $under] == 0}] "[llength $under] cells over the block[expr {[llength $under] ? ", first [lindex $under 0]" : ""}]"

# Keep the top's ports on the die's west and south edges
set astray {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set on_edge 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin] || [$box yMin] == [$die yMin]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend astray [$bterm getName]
  }
}
verdict ports [expr {$port_count > 0 && [llength $astray] == 0}] \
  "$port_count ports, [llength $astray] off the west and south edges[expr {[llength $astray] ? ", first [lindex $astray 0]" : ""}]"

# Read a net's wires as shapes {node layer x0 y0 x1 y1}
# A via is one node with a shape on each of its metal layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  set node 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list $node [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend shapes [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    incr node
  }
  return $shapes
}

# Read a pin's shapes as {layer x0 y0 x1 y1}
proc pin_shapes {term} {
  set shapes {}
  if {[string match *dbITerm $term]} {
    foreach pair [$term getGeometries] {
      lassign $pair layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  } else {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc touch {a b} {
  lassign $a layer x0 y0 x1 y1
  lassign $b other u0 v0 u1 v1
  return [expr {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc root {parents node} {
  while {[dict get $parents $node] ne $node} {
    set node [dict get $parents $node]
  }
  return $node
}

# Trace each net's wires from pin to pin
# Every pin must touch a wire, and the wires and pins must form one piece.
set open_nets {}
set unreached {}
set single 0
set traced 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] < 2} {
    incr single
    continue
  }
  incr traced
  set shapes [wire_shapes $net]
  set parents {}
  foreach shape $shapes {
    dict set parents [lindex $shape 0] [lindex $shape 0]
  }
  foreach term $terms {
    dict set parents $term $term
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $shapes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $shapes $j]
      if {[touch [lrange $a 1 end] [lrange $b 1 end]]} {
        dict set parents [root $parents [lindex $a 0]] [root $parents [lindex $b 0]]
      }
    }
  }
  foreach term $terms {
    set reached 0
    foreach pin [pin_shapes $term] {
      foreach shape $shapes {
        if {[touch $pin [lrange $shape 1 end]]} {
          dict set parents [root $parents $term] [root $parents [lindex $shape 0]]
          set reached 1
        }
      }
    }
    if {!$reached} {
      set name [expr {[string match *dbITerm $term] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
      lappend unreached "[$net getName] $name"
    }
  }
  set pieces [lsort -unique [lmap term $terms {root $parents $term}]]
  if {[llength $pieces] > 1} {
    lappend open_nets "[$net getName] ([llength $pieces] pieces)"
  }
}
set file [open $out/reports/connectivity.rpt w]
puts $file "nets traced $traced, nets of one pin $single"
puts $file "pins without a wire [llength $unreached]"
foreach line $unreached {
  puts $file "  $line"
}
puts $file "nets in more than one piece [llength $open_nets]"
foreach line $open_nets {
  puts $file "  $line"
}
close $file
verdict nets [expr {$traced > 0 && [llength $open_nets] == 0 && [llength $unreached] == 0}] \
  "$traced nets traced, [llength $open_nets] open, [llength $unreached] pins without a wire ($single nets of one pin)"

# Reach every signal pin of the block
set block_pins 0
set block_reached 0
set missed {}
foreach iterm [$sb getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  incr block_pins
  set net [$iterm getNet]
  set reached 0
  if {$net ne "NULL"} {
    set shapes [wire_shapes $net]
    foreach pin [pin_shapes $iterm] {
      foreach shape $shapes {
        if {[touch $pin [lrange $shape 1 end]]} {
          set reached 1
        }
      }
    }
  }
  if {$reached} {
    incr block_reached
  } else {
    lappend missed [[$iterm getMTerm] getName]
  }
}
set file [open $out/reports/block_pins.rpt w]
puts $file "signal pins of u_sb $block_pins, reached by a wire $block_reached"
foreach name $missed {
  puts $file "  not reached: $name"
}
close $file
verdict pins [expr {$block_pins > 0 && $block_reached == $block_pins}] \
  "$block_reached of $block_pins signal pins of u_sb reached[expr {[llength $missed] ? ", first missed [lindex $missed 0]" : ""}]"

# Keep every wire off the block's obstructions
# A wire may enter the block only through the window in front of a pin.
set obstructions {}
set transform [$sb getTransform]
foreach box [$sb_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $transform apply $rect
  lappend obstructions [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set crossing {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape node layer x0 y0 x1 y1
    if {$x1 <= [$sb_box xMin] || $y1 <= [$sb_box yMin]} {
      continue
    }
    foreach obstruction $obstructions {
      lassign $obstruction other u0 v0 u1 v1
      if {$layer eq $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend crossing "[$net getName] on $layer at ([expr {double($x0) / $units}], [expr {double($y0) / $units}])"
        break
      }
    }
  }
}
set crossing [lsort -unique $crossing]
set file [open $out/reports/obstructions.rpt w]
puts $file "obstruction shapes of u_sb [llength $obstructions], wires over them [llength $crossing]"
foreach line $crossing {
  puts $file "  $line"
}
close $file
verdict obstructions [expr {[llength $obstructions] > 0 && [llength $crossing] == 0}] \
  "[llength $crossing] wire shapes over the block's [llength $obstructions] obstructions[expr {[llength $crossing] ? ", first [lindex $crossing 0]" : ""}]"

# Cover each supply pin of the block with a strap of its own net
# Each strap must also land on a pin of its net, and no strap may touch a pin of the other net.
proc box_list {boxes} {
  return [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set supply_pins 0
set supply_faults {}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    lappend straps($name) {*}[box_list [$swire getWires]]
  }
}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set iterm [$sb findITerm $name]
  set pins($name) [expr {$iterm eq "NULL" ? {} : [pin_shapes $iterm]}]
  if {[llength $pins($name)] == 0} {
    lappend supply_faults "u_sb has no $name pin"
  }
  foreach pin $pins($name) {
    incr supply_pins
    lassign $pin layer x0 y0 x1 y1
    set covered 0
    foreach strap $straps($name) {
      lassign $strap strap_layer_name u0 v0 u1 v1
      if {$strap_layer_name eq $layer && $u0 <= $x0 && $u1 >= $x1 && $v0 < $y1 && $y0 < $v1} {
        set covered 1
      }
    }
    foreach strap $straps($other) {
      if {[touch $pin $strap]} {
        lappend supply_faults "$name pin at ([expr {double($x0) / $units}], [expr {double($y0) / $units}]) touches a $other strap"
      }
    }
    if {!$covered} {
      lappend supply_faults "$name pin at ([expr {double($x0) / $units}], [expr {double($y0) / $units}]) has no $name strap over it"
    }
  }
}
foreach name {VDD VSS} {
  foreach strap $straps($name) {
    set landed 0
    foreach pin $pins($name) {
      if {[touch $pin $strap]} {
        set landed 1
      }
    }
    if {!$landed} {
      lassign $strap layer x0 y0
      lappend supply_faults "$name strap at ([expr {double($x0) / $units}], [expr {double($y0) / $units}]) lands on no $name pin"
    }
  }
}
set file [open $out/reports/supply.rpt w]
puts $file "supply pins of u_sb $supply_pins, straps VDD [llength $straps(VDD)] VSS [llength $straps(VSS)], faults [llength $supply_faults]"
foreach line $supply_faults {
  puts $file "  $line"
}
close $file
verdict supply [expr {$supply_pins > 0 && [llength $supply_faults] == 0}] \
  "$supply_pins supply pins of u_sb, [expr {[llength $straps(VDD)] + [llength $straps(VSS)]}] strap ends, [llength $supply_faults] faults[expr {[llength $supply_faults] ? ", first: [lindex $supply_faults 0]" : ""}]"

# Record the wire length and the verdicts
set length 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr length [[$net getWire] getLength]
  }
}
set file [open $out/reports/checks.rpt w]
puts $file [format "die %.3f x %.3f um, block at (%.3f, %.3f)" $die_width $die_height $sb_x $sb_y]
puts $file $row_utilization
puts $file [format "wire length %.1f um" [expr {double($length) / $units}]]
puts $file [format "run time %d s" [expr {[clock seconds] - $start}]]
foreach line $verdicts {
  puts $file [join $line " "]
}
close $file
set failed [llength [lsearch -all -index 0 $verdicts FAIL]]
progress [format "wire length %.1f um, %d checks, %d failed, report %s" [expr {double($length) / $units}] \
  [llength $verdicts] $failed $out/reports/checks.rpt]
if {$failed > 0} {
  exit 1
}
