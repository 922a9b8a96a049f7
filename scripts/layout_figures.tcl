# Layout figures

set failures 0
proc report {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Read one corner's views, the final design and its parasitics
# A session holds one corner, so that clock arrivals are that corner's alone.
set platform $::env(TECH_DIR)
set tag [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach view [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $view
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "layout figures: $::env(FINAL_DEF) at the $::env(CORNER) corner"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

# Read the starting utilization that the floorplan stage measured
set file [open $::env(FLOORPLAN_REPORT)]
set text [read $file]
close $file
if {![regexp -line {^utilization_pct ([0-9.]+)$} $text -> starting]} {
  error "$::env(FLOORPLAN_REPORT): no utilization_pct"
}

# Count cells and area by kind and threshold voltage
# Fill and decap cells count in neither figure, and taps in the area alone.
set area 0.0
set counts {L 0 R 0 SL 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr physical
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } elseif {![$master isBlock]} {
    error "layout figures: [$inst getName] ([$master getName]) has no threshold voltage"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "layout figures: no standard cells"
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "utilization: starting %.2f%%, final %.2f%% (cells, taps and macros over %.1f um2 of core)" \
  $starting [expr {100.0 * $area / $core_area}] $core_area]
puts [format "cells: %d standard cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%, and %d fill, decap and tap cells" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] $slvt $physical]
report slvt_share [expr {$slvt <= $::env(SLVT_LIMIT)}] [format "%.1f%% of standard cells, limit %s%%" $slvt $::env(SLVT_LIMIT)]

# Measure the clock arrival at each group of sinks
# An arrival is the mean of the early and the late one, derates included, as the port budgets
# count it.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "layout figures: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}
proc arrivals {label pins} {
  if {[llength $pins] == 0} {
    error "layout figures: no sinks in the group $label"
  }
  set values [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-16s %6d  %7.1f  %7.1f  %7.1f  %6.1f  %6.1f" $label [llength $values] $low $mean $high \
    [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  return [list $low $mean $high]
}
set flops [get_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]]

# Port registers take or give data at a port other than the clocks, resets and scan ports
set data_inputs [lmap port [all_inputs] {expr {[regexp {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_.*|reg_.*)$} \
  [get_full_name $port]] ? [continue] : $port}}]
set data_outputs [lmap port [all_outputs] {expr {[regexp {^(scan_.*|reg_.*)$} [get_full_name $port]] ? [continue] : $port}}]
set port_flops {}
foreach port $data_inputs {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set port_flops [get_full_name $cell]/CLK 1
    }
  }
}
foreach port $data_outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      dict set port_flops [get_full_name $pin] 1
    }
  }
}
set port_flops [get_pins [dict keys $port_flops]]
set macros {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [get_pins [$inst getName]/CLK]
  }
}
set loop [concat [get_pins -quiet u_merge/a4_*/CLK] [get_pins -quiet u_track/a5_*/CLK]]

puts "clock arrival in ps         sinks      min     mean      max  spread  from mean"
lassign [arrivals "core_clk flops" $flops] low mean high
arrivals "port registers" $port_flops
arrivals "macros" $macros
arrivals "loop registers" $loop
arrivals "clock gates" $gates
arrivals "reg_clk flops" [get_pins [all_registers -clock [get_clocks reg_clk] -edge_triggered -clock_pins]]
puts [format "core_clk insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" $mean $low $high [expr {$high - $low}]]

# Report and end
if {$failures > 0} {
  puts "layout figures: $failures checks failed"
  exit 1
}
puts "layout figures: all checks passed"
exit 0
