# Functional ECO: the input ports' first cells and timing repair

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_round.tcl

# Time the patched layout on its extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stage $::env(ECO_STAGE)
write_spef $build/reports/${stage}_patch.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/${stage}_patch.spef
}
read_constraints
report_stage_timing ${stage}_patch

# Put a buffer beside each data input whose first cell stands far from its pin
# Setup repair had moved the first cell of two send_data bits about 100 um into the core, and a
# timing model lumps such a wire into the pin's capacitance, which makes the model optimistic on
# hold. With eco_buffer_patched_inputs, every input that a cell of the patch loads gets the buffer too,
# since the model lumps the patch's wires and pins on that net the same way. The clock inputs keep
# their tree roots.
proc buffer_far_inputs {limit} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set port [string map {\\ ""} [$bterm getName]]
    if {[lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set nearest ""
    set farthest 0
    set patched 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      set farthest [expr {max($farthest, $distance)}]
      set owner [string map {\\ ""} [[$iterm getInst] getName]]
      if {[lsearch -exact -sorted $::patch_cells_sorted $owner] >= 0} {
        set patched 1
      }
    }
    set units [$block getDbUnitsPerMicron]
    if {$nearest eq ""} {
      continue
    }
    set far_first [expr {$nearest > $limit * $units}]
    if {!$far_first && !($::eco_buffer_patched_inputs && $patched)} {
      continue
    }
    set core [$block getCoreArea]
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax]) / double([$block getDbUnitsPerMicron])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax]) / double([$block getDbUnitsPerMicron])}]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell $::eco_port_buffer \
      -location [list $inside_x $inside_y] -buffer_name ${::eco_prefix}port -net_name ${::eco_prefix}port
    puts [format "eco: %s had its first cell %.1f um and its farthest %.1f um from the pin, now a buffer beside it" \
      $port [expr {$nearest / double($units)}] [expr {$farthest / double($units)}]]
    incr buffered
  }
  puts "eco: $buffered inputs buffered at their pins"
}

# Name the patch's own cells
set patch_cells {}
set channel [open $::env(PATCH_EDITS)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "cell"} {
    lappend patch_cells [lindex $line 1]
  }
}
close $channel

# Repair the patch's own cells first, then repair with buffers and sizes only
# Synthesis left the new logic as it timed it without the clock tree, such as a ripple carry in the
# new counter, so the first repair may rebuild the patch's cells while every standing cell is held.
# The last repair swaps no pins, clones no gates and removes no buffers, so every standing cell keeps
# its place and function.
proc patch_repair {} {
  buffer_far_inputs $::eco_port_distance
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[lsearch -exact -sorted $::patch_cells_sorted $plain] < 0 && ![[$inst getMaster] isFiller]} {
      lappend standing $name
    }
  }
  set_dont_touch [get_cells $standing]
  repair_timing -setup -setup_margin $::setup_margin {*}$::eco_setup_options
  unset_dont_touch [get_cells $standing]
  report_stage_timing ${::stage}_patch_repaired

  # Mend slew and capacitance, then timing
  # The patch's decode nets drive whole columns of the new read multiplexer from single gates.
  repair_design
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp {*}$::eco_setup_options
  repair_timing -hold -hold_margin $::hold_margin {*}$::eco_hold_options
}
set patch_cells_sorted [lsort $patch_cells]
eco_round patch_repair $build/reports/${stage}_repair_drc.rpt
check_antennas -report_file $build/reports/${stage}_repair_antenna.rpt
check_placement
check_rows_filled
check_supplies
save_stage ${stage}_repair
