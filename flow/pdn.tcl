# Power grid

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/pin_order.tcl

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M7 straps carry the block's supply pins, so their pitch comes from the pin order file.
# The first strap of each pair is VSS, and its VDD strap lies half a pitch east of it.
lassign [read_strap_order $::env(PIN_ORDER)] top_layer top_width top_pitch top_offset
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2 - $width}]
  }
}
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset \
  -spacing [expr {$top_pitch / 2 - $top_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $top_layer] -cut_pitch $via_cut_pitch_m6_m7

# Join the macros' M4 supply pins through M5 straps of their own
# Three pairs of straps sit in the middle of each macro, about two microns inside either edge. A
# strap at a pin edge, inside or out, puts via pads on M4 beside the signal pins and shorts their
# way out, so the grid's halo on the pin side keeps the core straps back too. R0 macros have their
# pins on the west side and MY macros on the east.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
set side $macro_halo_pin_side
foreach {orient halo} [list R0 [list $side $macro_halo_south 0 0] MY [list 0 $macro_halo_south $side 0]] {
  define_pdn_grid -name macros_$orient -macro -cells [dict keys $masters] -orient $orient -voltage_domains CORE -halo $halo
  dict with macro_strap {
    add_pdn_stripe -grid macros_$orient -layer M5 -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2 - $width}] -number_of_straps $count
  }
  add_pdn_connect -grid macros_$orient -layers {M4 M5}
  add_pdn_connect -grid macros_$orient -layers {M5 M6}
}

pdngen -dont_add_pins

# Check that no supply strap comes near a macro's pin edge
set block [ord::get_db_block]
set margin [expr {round($macro_halo_pin_side * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire yMin] >= [$box yMax] ||
            [$wire yMax] <= [$box yMin]} {
          continue
        }
        if {[$wire xMax] > $edge - $margin && [$wire xMin] < $edge + $margin} {
          error "grid: a $name strap on M5 lies within $macro_halo_pin_side um of the pins of [$inst getName]"
        }
      }
    }
  }
}

# Make the supply pins at the north and south ends of each M7 strap
# pdngen would make the whole strap a pin, which lets the grid be fed along its full length;
# the block is fed only from its north and south neighbours, over the core margin.
set top [[ord::get_db_tech] findLayer $top_layer]
set die [$block getDieArea]
set depth [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
set ends [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        continue
      }
      foreach {y0 y1} $ends {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top [$box xMin] $y0 [$box xMax] $y1
        $pin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps == 0} {
    error "grid: no $top_layer strap of $name reaches both edges"
  }
  puts "grid: $name pins on $straps $top_layer straps, at both ends"
}

check_supplies unplaced
save_stage 2_pdn
