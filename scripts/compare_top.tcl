# Timing of the block in the trial top: flat against model, and both against the block's port budgets

# Usage: tclsh scripts/compare_top.tcl TIMING_DIR OPTIMISTIC_PS PESSIMISTIC_PS CORNER...
# TIMING_DIR holds block_CORNER.txt, flat_CORNER.txt and model_CORNER.txt, as flow/top_timing.tcl writes them.
# A corner passes when every interface port is timed in all three views, the model's slack at each port lies
# no more than OPTIMISTIC_PS above the flat slack and no more than PESSIMISTIC_PS below it, and no slack of
# the top, flat or model, nor any path inside the block in the top, is negative.
set arguments $argv
if {[llength $arguments] < 4} {
  puts "usage: tclsh scripts/compare_top.tcl TIMING_DIR OPTIMISTIC_PS PESSIMISTIC_PS CORNER..."
  exit 2
}
lassign $arguments folder optimistic pessimistic
set corners [lrange $arguments 3 end]

# Interfaces, each with its ports named without their bit index, so that every bit of a bus belongs to one
set groups {
  send_inputs  {send_valid send_data}
  send_ready   {send_ready}
  ack_inputs   {ack_valid ack_data}
  ack_ready    {ack_ready}
  rtx_outputs  {rtx_valid rtx_data}
  rtx_ready    {rtx_ready}
  wupd_outputs {wupd_valid wupd_data}
  wupd_ready   {wupd_ready}
  reg_inputs   {reg_req reg_we reg_addr reg_wdata}
  reg_outputs  {reg_ack reg_rdata reg_err}
}

# {ports {NAME {setup S hold H}} internal {CLOCK {setup S hold H}} latency {CLOCK PS}}
proc read_figures {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set figures {ports {} internal {} latency {}}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      port - internal {
        if {[llength $words] != 6 || [lindex $words 2] ne "setup" || [lindex $words 4] ne "hold"
            || ![string is double -strict [lindex $words 3]] || ![string is double -strict [lindex $words 5]]} {
          error "$path: line not read: $line"
        }
        set kind [expr {[lindex $words 0] eq "port" ? "ports" : "internal"}]
        dict set figures $kind [lindex $words 1] [dict create setup [lindex $words 3] hold [lindex $words 5]]
      }
      latency {
        if {[llength $words] != 3 || ![string is double -strict [lindex $words 2]]} {
          error "$path: line not read: $line"
        }
        dict set figures latency [lindex $words 1] [lindex $words 2]
      }
      default {
        error "$path: line not read: $line"
      }
    }
  }
  close $file
  if {[dict size [dict get $figures ports]] == 0} {
    error "$path: no port"
  }
  return $figures
}

proc group_of {port} {
  regsub {\[[0-9]+\]$} $port "" name
  foreach {group names} $::groups {
    if {$name in $names} {
      return $group
    }
  }
  return ""
}

set failures 0
foreach corner $corners {
  set faults {}
  if {[catch {
    set block [read_figures $folder/block_$corner.txt]
    set flat [read_figures $folder/flat_$corner.txt]
    set model [read_figures $folder/model_$corner.txt]
  } message]} {
    puts "FAIL $corner: $message"
    incr failures
    continue
  }
  set ports [dict keys [dict get $block ports]]
  foreach view {flat model} {
    set other [dict keys [dict get [set $view] ports]]
    foreach port $ports {
      if {$port ni $other} {
        lappend faults "$port is not timed in the $view view"
      }
    }
    foreach port $other {
      if {$port ni $ports} {
        lappend faults "$port of the $view view is not a port of the block's budgets"
      }
    }
  }
  foreach port $ports {
    if {[group_of $port] eq ""} {
      lappend faults "$port belongs to no interface"
    }
  }

  # Worst of each interface and figure, and the widest gap between model and flat
  puts [format "%-6s %-13s %-6s %9s %9s %9s %9s %9s" $corner interface figure budget flat model "top-bud" "mod-flat"]
  foreach {group names} $groups {
    foreach figure {setup hold} {
      set worst {}
      set gap_high -1e9
      set gap_low 1e9
      foreach port $ports {
        if {[group_of $port] ne $group} continue
        if {![dict exists $flat ports $port] || ![dict exists $model ports $port]} continue
        set values [list [dict get $block ports $port $figure] [dict get $flat ports $port $figure] \
          [dict get $model ports $port $figure]]
        foreach view {block flat model} value $values {
          if {![dict exists $worst $view] || $value < [dict get $worst $view]} {
            dict set worst $view $value
          }
          if {$view ne "block" && $value < 0} {
            lappend faults [format "%s %s slack %.2f ps in the %s top" $port $figure $value $view]
          }
        }
        set gap [expr {[lindex $values 2] - [lindex $values 1]}]
        set gap_high [expr {max($gap_high, $gap)}]
        set gap_low [expr {min($gap_low, $gap)}]
        if {$gap > $optimistic} {
          lappend faults [format "%s %s: the model is %.2f ps more optimistic than flat" $port $figure $gap]
        } elseif {$gap < -$pessimistic} {
          lappend faults [format "%s %s: the model is %.2f ps more pessimistic than flat" $port $figure [expr {-$gap}]]
        }
      }
      if {[dict size $worst] != 3} {
        lappend faults "no port of $group"
        continue
      }
      set widest [expr {abs($gap_high) > abs($gap_low) ? $gap_high : $gap_low}]
      puts [format "%-6s %-13s %-6s %9.2f %9.2f %9.2f %+9.2f %+9.2f" $corner $group $figure [dict get $worst block] \
        [dict get $worst flat] [dict get $worst model] [expr {[dict get $worst flat] - [dict get $worst block]}] $widest]
    }
  }

  # Paths inside the block, alone and in the top, and the clock arrivals
  foreach clock {core_clk reg_clk} {
    foreach view {block flat} {
      if {![dict exists [set $view] internal $clock] || ![dict exists [set $view] latency $clock]} {
        lappend faults "no internal figures of $clock in the $view view"
      }
    }
    if {![dict exists $flat internal $clock] || ![dict exists $block internal $clock]} continue
    foreach figure {setup hold} {
      set alone [dict get $block internal $clock $figure]
      set in_top [dict get $flat internal $clock $figure]
      puts [format "%-6s %-13s %-6s %9.2f %9.2f %9s %+9.2f %9s" $corner "inside $clock" $figure $alone $in_top - \
        [expr {$in_top - $alone}] -]
      if {$in_top < 0} {
        lappend faults [format "%s inside the block: %s slack %.2f ps in the top" $clock $figure $in_top]
      }
    }
    puts [format "%-6s %-13s mean clock arrival alone %.2f ps, in the top %.2f ps" $corner $clock \
      [dict get $block latency $clock] [dict get $flat latency $clock]]
  }

  if {[llength $faults] > 0} {
    puts "FAIL $corner: [llength $faults] faults: [join [lrange $faults 0 3] {; }]"
    incr failures
  } else {
    puts "PASS $corner: every port timed in the three views, the model within +$optimistic/-$pessimistic ps of flat, no negative slack in the top"
  }
}
if {$failures > 0} {
  puts "top comparison: FAIL at $failures corners"
  exit 1
}
puts "top comparison: PASS"
