# Timing models against the block

# Usage: tclsh scripts/compare_models.tcl COMPARE_DIR ALLOWED_PS CORNER...
# COMPARE_DIR holds block_CORNER.txt and model_CORNER.txt, one line a port.
set arguments $argv
if {[llength $arguments] < 3} {
  puts "usage: tclsh scripts/compare_models.tcl COMPARE_DIR ALLOWED_PS CORNER..."
  exit 2
}
set folder [lindex $arguments 0]
set allowed [lindex $arguments 1]
set corners [lrange $arguments 2 end]

# Port groups and the figure that each reports
# A group names its ports without their bit index, so that every bit of a bus belongs to it.
set groups {
  send_inputs  {send_valid send_data}
  ack_inputs   {ack_valid ack_data}
  send_ready   {send_ready}
  ack_ready    {ack_ready}
  rtx_outputs  {rtx_valid rtx_data}
  wupd_outputs {wupd_valid wupd_data}
}

proc read_figures {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      error "$path: line not read: $line"
    }
    lassign $line port first_name first second_name second
    dict set figures $port [dict create $first_name $first $second_name $second]
  }
  close $file
  if {[dict size $figures] == 0} {
    error "$path: no port"
  }
  return $figures
}

proc in_group {port names} {
  regsub {\[[0-9]+\]$} $port "" name
  return [expr {$name in $names}]
}

set failures 0
puts [format "%-6s %-13s %-14s %10s %10s %8s" corner group figure block model worst]
foreach corner $corners {
  if {[catch {
    set block [read_figures $folder/block_$corner.txt]
    set model [read_figures $folder/model_$corner.txt]
  } message]} {
    puts "FAIL $corner: $message"
    incr failures
    continue
  }
  set faults {}
  foreach port [dict keys $block] {
    if {![dict exists $model $port]} {
      lappend faults "$port is missing from the model's timing"
    }
    set grouped 0
    foreach {group names} $groups {
      incr grouped [in_group $port $names]
    }
    if {$grouped != 1} {
      lappend faults "$port belongs to $grouped port groups, not one"
    }
  }
  foreach {group patterns} $groups {
    set ports [lmap port [dict keys $block] {expr {[in_group $port $patterns] ? $port : [continue]}}]
    if {[llength $ports] == 0} {
      lappend faults "no port of $group"
      continue
    }
    set names [dict keys [dict get $block [lindex $ports 0]]]
    foreach name $names {
      # Worst of the group: the largest setup, hold and late figure, the smallest early one
      set pick [expr {$name eq "early" ? "min" : "max"}]
      set block_values [lmap port $ports {dict get $block $port $name}]
      set model_values [lmap port $ports {
        expr {[dict exists $model $port $name] ? [dict get $model $port $name] : [continue]}
      }]
      set gap 0.0
      foreach port $ports {
        if {[dict exists $model $port $name]} {
          set gap [expr {max($gap, abs([dict get $model $port $name] - [dict get $block $port $name]))}]
        }
      }
      puts [format "%-6s %-13s %-14s %10.1f %10.1f %8.2f" $corner $group $name \
              [tcl::mathfunc::$pick {*}$block_values] [tcl::mathfunc::$pick {*}$model_values] $gap]
      if {$gap > $allowed} {
        lappend faults [format "%s %s differs by %.2f ps" $group $name $gap]
      }
    }
  }
  if {[llength $faults] > 0} {
    puts "FAIL $corner: [join [lrange $faults 0 3] {; }]"
    incr failures
  } else {
    puts "PASS $corner: every port of the model within $allowed ps of the block"
  }
}
if {$failures > 0} {
  puts "model comparison: FAIL at $failures corners"
  exit 1
}
puts "model comparison: PASS"
