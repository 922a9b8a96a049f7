# Stage checks

# Fail on a macro that is off the north row, turned, off grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set slack [[[ord::get_db_tech] findLayer M4] getPitch]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
        [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$core yMax] - [$box yMax] >= $slack} {
      lappend faults "$name stands off the north edge"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    error "macro placement: [join $faults {; }]"
  }
  puts "macro placement: [llength $boxes] macros legal"
}

# Fail on a cell supply pin off its net, or on a grid that leaves shapes unjoined
# Before legalization the cells stand off the rails, so only the grid itself is traced.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supply: [llength $open] supply pins off their net, first: [lindex $open 0]"
  }
  set mode [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$mode -error_file $::build/reports/grid_$net.rpt
  }
  puts "supply: every supply pin on its net, grid joined"
}

# Fail on an unconstrained endpoint or any other gap in the constraints
# The reset pins are asynchronous and have no input delay, so the timer lists them and the first flops of
# their synchronizers. Those are bounded by set_max_delay alone, and only they may be listed.
proc check_constraints {} {
  run_clean "constraint check" {check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks}
  set resets {core_rst_n reg_rst_n}
  set unexpected {}
  tee -variable ::input_output -quiet {check_setup -verbose -no_input_delay -unconstrained_endpoints}
  foreach line [split $::input_output "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {$name in $resets} {
      continue
    }
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend unexpected $name
      continue
    }
    set starts [get_full_name [get_fanin -to [get_pins $name] -startpoints_only]]
    set others [lmap start $starts {expr {$start in $resets ? [continue] : $start}}]
    if {[llength $starts] == 0 || [llength $others] > 0} {
      lappend unexpected $name
    }
  }
  if {[llength $unexpected] > 0} {
    error "constraint check: [llength $unexpected] unconstrained, first: [lindex $unexpected 0]"
  }
  puts "constraints: no unconstrained endpoint but the reset synchronizers' first flops"
}
