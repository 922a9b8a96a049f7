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

# Write the worst slack, total negative slack and failing endpoints of each corner and side
proc report_stage_timing {name} {
  set file [open $::build/reports/${name}_timing.rpt w]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst {}
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set tns [expr {$tns + $slack}]
        incr failing
      }
      foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set line [format "%s %-5s worst %8.1f ps  tns %10.1f ps  failing %5d" $check $corner $worst $tns $failing]
      puts $file $line
      puts "$name timing: $line"
    }
  }
  close $file
}

# Fail on a gap in any row
# Every site of a row must lie under a cell, so that the wells and implants run through.
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set cells [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $cells] {
      lassign $span x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $x} {
        lappend gaps "[$row getName] at [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      lappend gaps "[$row getName] at its east end"
    }
  }
  if {[llength $gaps] > 0} {
    error "fill: [llength $gaps] gaps in the rows, first: [lindex $gaps 0]"
  }
  puts "fill: [llength [$block getRows]] rows filled end to end"
}
