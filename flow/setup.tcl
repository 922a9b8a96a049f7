# Block set-up

set design $::env(DESIGN)
set platform $::env(TECH_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Stop a stage on a command that warns, but for the listed message codes
# The command runs at global level.
proc run_clean {label command {allowed {}}} {
  tee -variable ::clean_output -quiet [list uplevel #0 $command]
  puts $::clean_output
  set faults {}
  foreach line [split $::clean_output "\n"] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level code] && [lsearch -exact $allowed $code] >= 0} {
      continue
    }
    if {[regexp {^(\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:)} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "$label: [llength $faults] warnings or errors, first: [lindex $faults 0]"
  }
}

# Write a stage's database, and its DEF for tools that can't read it
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "saved $name"
}

# Join every supply pin to its net, new cells included
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Read timing views by corner
# The kit ships the SIMPLE_RVT_FF view twice under one library name, so the later file is left out.
define_corners slow fast
set libraries [file join $platform lib NLDM]
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach view [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $view
    }
  }
  read_liberty -corner $corner $libraries/fakeregfile_128x64.lib
}

# Read the layout views and the design
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(NETLIST)
  link_design $design
}

# Read the functional constraints
# Once the tree is built, reading them times the design, and the first timing run reports that
# the kit's fast SIMPLE_RVT view has XOR and XNOR arcs that the slow one lacks (STA-1122). That
# is no fault of the constraints. The port delays then count from the registers' mean clock
# arrival, which needs wire estimates, so a stage behind the tree reads the constraints itself
# once it has parasitics.
proc read_constraints {} {
  run_clean "constraints" {read_sdc $::env(SDC_FILE)} {STA-1122}
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  read_constraints
}

# Set wire values and routing layers
# Clock wires are estimated on M5, which carries the trunk, and not with the platform's clock figure.
# The layer ranges need tracks, which the floorplan stage makes first.
proc set_layer_ranges {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_INPUT)]} {
  set_layer_ranges
}

# Bar cells from repair
# The scan flops and clock gates are placed by the scan step and synthesis alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Free the delay cells for hold repair
# One of them gives the delay of three buffers, which saves a third of the hold cells.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Take the tool's own options, kept with the tools
# The hook file named by PNR_HOOKS may set tree_options, which the tree builder takes as they are.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
