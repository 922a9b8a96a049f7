# ECO round on a routed design

# Note each net's pins and where their cells stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# Apply edits to the routed design and route again what they touched
# Every standing cell is locked during the edits, so that only new and resized cells move in
# legalization, and only the nets whose pins changed or moved lose their wires.
proc eco_round {edits report} {
  set block [ord::get_db_block]
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  remove_fillers
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept [$inst getName]
    }
  }
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  foreach name $kept {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental

  # Fill the gaps again and route the touched nets
  filler_placement [concat $::decap_cells $::filler_cells]
  connect_supplies
  detailed_route -output_drc $report -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
}
