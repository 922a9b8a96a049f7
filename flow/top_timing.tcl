# Timing of the block in a trial top, one corner

# Views: block (alone, under its own functional constraints), flat (the top with the block's netlist and
# parasitics) and model (the top with the timing model of MODEL_CORNER). One corner a session, so that no
# other corner's delays reach a view. The figures are slacks in ps, one line each.
set corner $::env(CORNER)
set view $::env(VIEW)
set model_corner [expr {[info exists ::env(MODEL_CORNER)] && $::env(MODEL_CORNER) ne "" ? $::env(MODEL_CORNER) : $corner}]
set platform $::env(TECH_DIR)
set out $::env(TOP_DIR)
set layout $::env(TOP_LAYOUT)
set views $::env(TOP_VIEWS)
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$out/tx_scoreboard_top.v"}]
set top_wires [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$out/tx_scoreboard_top.spef"}]
set_thread_count $::env(THREADS)
file mkdir $out/timing $out/reports

# This corner's cells
set libraries $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach view_file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $view_file
  }
}

# The design of the view
if {$view eq "block"} {
  read_liberty $libraries/fakeregfile_128x64.lib
  read_db $layout/final.odb
  read_spef $views/spef/$corner.spef
  set prefix ""
} elseif {$view eq "flat"} {
  read_liberty $libraries/fakeregfile_128x64.lib
  read_verilog $layout/final.v
  read_verilog $top_netlist
  link_design tx_scoreboard_top
  read_spef -path u_sb $views/spef/$corner.spef
  read_spef $top_wires
  set prefix u_sb/
} elseif {$view eq "model"} {
  read_liberty $views/tx_scoreboard_$model_corner.lib
  read_verilog $top_netlist
  link_design tx_scoreboard_top
  read_spef $top_wires
  set prefix u_sb/
} else {
  error "top: VIEW must be block, flat or model"
}
set figures $out/timing/${view}_$corner[expr {$model_corner ne $corner ? "_$model_corner" : ""}].txt
puts "top: $view view at $corner[expr {$view eq "model" ? ", model of $model_corner" : ""}]"

# Clocks and their margins as in the block's constraints
# The two clocks are unrelated. Their crossings inside the block keep the bounds of the block's own
# constraints, which its sign-off times; the top leaves them out.
if {$view eq "block"} {
  set clock_tree_built 1
  read_sdc $::env(TOP_BLOCK_SDC)
} else {
  create_clock -name core_clk -period 1250 [get_ports core_clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group core_clk -group reg_clk
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from [get_ports {core_rst_n reg_rst_n}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if {$view ne "model"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
  }
}

# The rising-edge registers of the block, without macros and clock gates
proc block_registers {clock} {
  global prefix
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    if {[string match fakeregfile* $cell] || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "top: no register of the block on $clock"
  }
  return $pins
}

# The mean of the registers' rising clock arrivals, midway between early and late, in ps
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lappend times [$path arrival]
      }
      $paths finish
    }
    if {[llength $times] == 0} {
      error "top: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count * 1e12}]
}

# The worst slack of the paths given, in ps; empty when there is none
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set file [open $figures.new w]
set clocks {core_clk reg_clk}

# Balance the neighbours' clock leaves to the block's mean arrival
# The flat view measures the mean; the model view takes the flat view's, so that both tops are clocked alike.
if {$view eq "block" || $view eq "flat"} {
  foreach clock $clocks {
    set latency($clock) [mean_arrival [block_registers $clock]]
    puts $file [format "latency %s %.2f" $clock $latency($clock)]
  }
}
if {$view eq "model"} {
  set flat_figures $out/timing/flat_$corner.txt
  if {![file exists $flat_figures]} {
    error "top: the model view needs $flat_figures for the clock leaves"
  }
  set source [open $flat_figures]
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "latency"} {
      set latency([lindex $line 1]) [lindex $line 2]
    }
  }
  close $source
}
# The neighbours' leaves hang below the buffer that drives the block's clock pin, so each takes the block's mean
# arrival less the clock's arrival at its own input.
if {$view ne "block"} {
  foreach clock $clocks {
    if {![info exists latency($clock)]} {
      error "top: no latency of $clock"
    }
    set leaf_name [string map {_clk ""} $clock]
    set leaves [get_cells nb_${leaf_name}_leaf_*]
    if {[llength $leaves] == 0} {
      error "top: no neighbour clock leaf of $clock"
    }
    set delays {}
    foreach leaf $leaves {
      set name [get_full_name $leaf]
      set delay [expr {$latency($clock) - [mean_arrival [get_pins $name/A]]}]
      set_assigned_delay -cell -from $name/A -to $name/Y $delay
      lappend delays $delay
    }
    puts [format "top: %d neighbour leaves of %s set to %.2f to %.2f ps" [llength $leaves] $clock \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}

# Paths inside the block, from its registers and macros to theirs, by capturing clock
if {$view ne "model"} {
  set inside [get_cells ${prefix}*]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from $inside -to $inside -group_path_count 1 -sort_by_slack] {
      set clock [get_name [get_property $path endpoint_clock]]
      if {![info exists internal($clock,$side)]} {
        set internal($clock,$side) [get_property $path slack]
      }
    }
  }
  foreach clock $clocks {
    if {![info exists internal($clock,max)] || ![info exists internal($clock,min)]} {
      error "top: no path inside the block captured by $clock"
    }
    puts $file [format "internal %s setup %.2f hold %.2f" $clock $internal($clock,max) $internal($clock,min)]
  }
}

# Paths through each interface port, from and to the neighbours
# In the model the setup and hold checks of an input stand at the port itself.
set interface {send_valid send_data send_ready ack_valid ack_data ack_ready rtx_valid rtx_data rtx_ready
    wupd_valid wupd_data wupd_ready reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_err}
set count 0
set pins [expr {$view eq "block" ? [get_ports *] : [get_pins u_sb/*]}]
foreach pin $pins {
  set name [string range [get_full_name $pin] [string length $prefix] end]
  regsub {\[[0-9]+\]$} $name "" base
  if {$base ni $interface} continue
  set input [expr {[get_property $pin direction] eq "input"}]
  set through [expr {$view eq "model" && $input ? "-to" : "-through"}]
  set setup [worst max $through $pin]
  set hold [worst min $through $pin]
  if {$setup eq "" || $hold eq ""} {
    error "top: no timed path through the port $name in the $view view"
  }
  puts $file [format "port %s setup %.2f hold %.2f" $name $setup $hold]
  incr count
}
if {$count == 0} {
  error "top: no interface port in the $view view"
}
puts "top: $count ports timed"

# The worst hold path of each kind, for the record
set report $out/reports/[file rootname [file tail $figures]].rpt
if {$view eq "model"} {
  report_checks -path_delay min -format full_clock_expanded -digits 2 > $report
} else {
  report_checks -path_delay min -from [get_cells ${prefix}*] -to [get_cells ${prefix}*] -format full_clock_expanded -digits 2 > $report
  if {$view eq "flat"} {
    report_checks -path_delay min -from [get_cells {nb_* cap_*}] -format full_clock_expanded -digits 2 >> $report
    report_checks -path_delay min -to [get_cells {nb_* cap_*}] -format full_clock_expanded -digits 2 >> $report
  }
}

close $file
file rename -force $figures.new $figures
puts "top: figures in $figures"
