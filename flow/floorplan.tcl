# Floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/pin_order.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Sum the areas, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline for the starting utilization
# The die is die_aspect times as wide as it is high, and the core sits core_margin inside it:
# (a h - 2 m) (h - 2 m) = area, solved for h, then rounded to whole rows.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set row_site NULL
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set row_site [$library findSite $site]
  }
}
set row_height [expr {double([$row_site getHeight]) / $units}]
set site_width [expr {double([$row_site getWidth]) / $units}]
set a $die_aspect
set m $core_margin
set height [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) * (1 + $a) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set rows [expr {round(($height - 2 * $m) / $row_height)}]
if {[info exists frozen_rows]} {
  set rows $frozen_rows
}
set die_height [expr {$rows * $row_height + 2 * $m}]
set die_width [expr {$a * $die_height}]
set core_width [expr {floor(($die_width - 2 * $m) / $site_width + 1e-6) * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layer_ranges

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die width %.3f um, height %.3f um, die_area_um2 %.1f" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "core %.3f x %.3f um, cells %.1f um2 (scan flops counted), macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]

# Place the macros in one row along the north edge
# West to east: the slot 0 to 63 macros, the base macros, the slot 64 to 127 macros. Pins are on
# the left edge (R0), or the right (MY), so each pair below faces across a channel that holds the
# read registers of both and the hold buffers of their inputs. The acked and base macros sit
# nearest the centre, where the merge loop is placed. PATHS of 4 leaves out the third tag plane,
# and PATHS of 5 or less fits the base row into one macro.
set row_order {
  u_tag0_lo u_tag1_lo u_tag2_lo u_lost_lo u_acked_lo u_base_lo
  u_base_hi u_acked_hi u_lost_hi u_tag2_hi u_tag1_hi u_tag0_hi
}
set by_unit {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master ||
      ![regexp {^u_state/(?:g_[a-z0-9_]+[./])?(u_[a-z0-9_]+)/u_macro$} [$inst getName] -> unit] || $unit ni $row_order} {
    error "floorplan: unexpected macro [$inst getName] ([[$inst getMaster] getName])"
  }
  dict set by_unit $unit $inst
}
set present [lmap unit $row_order {expr {[dict exists $by_unit $unit] ? $unit : [continue]}}]
if {[llength $present] != [llength $macros] || [llength $present] < 2} {
  error "floorplan: [llength $macros] macros found, [llength $present] of them in the row order"
}

# Pair the macros from both ends toward the centre
# A macro left without a partner faces a channel of its own.
proc pair_up {units} {
  set groups {}
  for {set index 0} {$index < [llength $units]} {incr index 2} {
    lappend groups [list [lindex $units $index] [lindex $units [expr {$index + 1}]]]
  }
  return $groups
}
set half [expr {[llength $present] / 2}]
set pairs [pair_up [lrange $present 0 [expr {$half - 1}]]]
foreach unit [lrange $present $half end-$half] {
  lappend pairs [list $unit {}]
}
set east_pairs {}
foreach group [pair_up [lreverse [lrange $present end-[expr {$half - 1}] end]]] {
  lappend east_pairs [expr {[lindex $group 1] eq "" ? $group : [lreverse $group]}]
}
lappend pairs {*}[lreverse $east_pairs]
puts "macro pairs, west to east: [join [lmap group $pairs {join $group +}] {, }]"
set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]

# Line the macro pins up with the tracks, the macro tops flush with the core
# Each pin's centre lies on an M4 track, and the pin column midway between two M5 tracks. With
# the column on an M5 track every pin would want that one track up; midway, each pin runs out on
# M4 to a track of its own, and no via lands half on a pin.
set pin_box {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $units}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $units}]
set tech [ord::get_db_tech]
set macro_y {}
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  set y [expr {double($track) / $units - $pin_y}]
  if {$y + $macro_height > $core_top + 1e-6} {
    break
  }
  set macro_y $y
}
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_first [expr {double([lindex $m5_tracks 0]) / $units}]
set m5_pitch [expr {double([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / $units}]
proc between_tracks {x orient} {
  set pin [expr {$orient eq "MY" ? $::macro_width - $::pin_x : $::pin_x}]
  set steps [expr {ceil(($x + $pin - $::m5_first) / $::m5_pitch - 0.5 - 1e-6)}]
  return [expr {$::m5_first + ($steps + 0.5) * $::m5_pitch - $pin}]
}

# Share the spare width equally among the channels
# One M5 pitch a macro is held back for lining the pins up.
set channel_count [llength $pairs]
set spare [expr {$core_width - [llength $macros] * ($macro_width + $m5_pitch)}]
set channel [expr {floor($spare / $channel_count / $site_width) * $site_width}]
if {$channel < 5.0} {
  error "floorplan: channels of $channel um leave no room for the read registers"
}
# Back-to-back macros keep the widest M1 to M4 spacing between their obstructions.
set back_gap 0.0
foreach layer {M1 M2 M3 M4} {
  set back_gap [expr {max($back_gap, double([[$tech findLayer $layer] getSpacing]) / $units)}]
}
set x $m
set channels {}
foreach group $pairs {
  lassign $group west east
  set x [between_tracks [expr {$x + $back_gap}] MY]
  place_macro -macro_name [[dict get $by_unit $west] getName] -location [list $x $macro_y] -orientation MY -exact
  set x [expr {$x + $macro_width}]
  set channel_west $x
  set x [between_tracks [expr {$x + $channel}] R0]
  lappend channels [list $channel_west $x]
  if {$east ne ""} {
    place_macro -macro_name [[dict get $by_unit $east] getName] -location [list $x $macro_y] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
  }
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}
puts [format "macros: %d in the north row, channels %.3f um" [llength $macros] $channel]
check_macros

# Keep access vias off the inner side of each pin column
# The macro's M4 supply stripes begin 48 nm inside its pin edge and its M4 obstruction 100 nm inside.
# A via on the M5 track 12 nm inside the pins would bring its M4 enclosure within 11 nm of both, and the
# router took such points where the channel side was busy. An M5 strip over that side leaves each pin
# the track 12 nm outside the edge.
if {$pin_column_keepout} {
  set m5 [$tech findLayer M5]
  set obstruction_x $macro_width
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set obstruction_x [expr {min($obstruction_x, double([$box xMin]) / $units)}]
    }
  }
  set inner [expr {double([$pin_box xMax]) / $units}]
  set strips 0
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $units}]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {$west + $macro_width - $obstruction_x}]
      set x1 [expr {$west + $macro_width - $inner}]
    } else {
      set x0 [expr {$west + $inner}]
      set x1 [expr {$west + $obstruction_x}]
    }
    odb::dbObstruction_create $block $m5 [expr {round($x0 * $units)}] [$box yMin] [expr {round($x1 * $units)}] [$box yMax]
    incr strips
  }
  puts [format "macros: %d M5 strips of %.3f um inside the pin columns" $strips [expr {$obstruction_x - $inner}]]
}

# Place the pins from the pin order file
# odb names escape bus brackets, which the pin order file writes plainly.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    dict set ports [string map {\\ ""} [$bterm getName]] [$bterm getName]
  }
}
set placed 0
foreach pin [read_pin_order $::env(PIN_ORDER) $die_width $die_height] {
  lassign $pin port edge layer position
  if {![dict exists $ports $port]} {
    error "pins: $port is in the pin order file but not in the design"
  }
  set location [expr {$edge eq "south" ? [list $position 0] : [list 0 $position]}]
  place_pin -pin_name [dict get $ports $port] -layer $layer -location $location -force_to_die_boundary
  dict unset ports $port
  incr placed
}
if {[dict size $ports] > 0} {
  error "pins: [dict size $ports] ports missing from the pin order file, first: [lindex [dict keys $ports] 0]"
}
puts "pins: $placed placed from the pin order file"

# Insert taps, with rows kept clear of the macros' pin edges and south sides
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_pin_side -halo_width_y $macro_halo_south

# Keep global placement from filling the channels
# A channel may be loaded only to channel_density percent, so the read registers stay near the
# pins and the hold buffers of the macro inputs still find room there later. The endcaps at the
# channel's row ends stay outside the cap, where the placement check wants fixed cells.
set endcap [[$db findMaster $tap_cell] getWidth]
foreach span $channels {
  lassign $span x0 x1
  set low [expr {round($x1 * $units)}]
  set high [expr {round($x0 * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $macro_y * $units && [$box xMin] >= $x0 * $units && [$box xMax] <= $x1 * $units} {
      set low [expr {min($low, [$box xMin] + $endcap)}]
      set high [expr {max($high, [$box xMax] - $endcap)}]
    }
  }
  if {$high <= $low} {
    error "floorplan: no rows left in the channel at $x0 um"
  }
  create_blockage -region [list [expr {double($low) / $units}] $macro_y [expr {double($high) / $units}] $core_top] \
    -max_density $channel_density
}

# Swap the flops for scan flops
swap_scan_flops

# Record the floorplan
file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die_width_um %.3f\ndie_height_um %.3f\ndie_area_um2 %.1f" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "core_area_um2 %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f" \
  [expr {$core_width * $core_height}] $cell_area $macro_area $utilization]
puts $report [format "channel_um %.3f" $channel]
close $report
save_stage 1_floorplan
