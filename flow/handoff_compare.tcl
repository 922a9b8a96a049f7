# Port timing of the block or of its model

set corner $::env(CORNER)
set view $::env(VIEW)
set platform $::env(TECH_DIR)
set out $::env(HANDOFF_DIR)
set constraints $out/constraints/func
file mkdir $out/compare
set_thread_count $::env(THREADS)

# Read the corner's views
set libraries $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach view_file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $view_file
  }
}
read_liberty $libraries/fakeregfile_128x64.lib

# Read the block with its parasitics, or the model inside a top of the same ports
# Both views take the block's derates. The model's checks already hold them, and its delay arcs
# leave them to the design that instantiates it.
set clock_tree_built 1
if {$view eq "block"} {
  read_db $::env(HANDOFF_LAYOUT)/final.odb
  read_spef $out/spef/$corner.spef
  source $constraints/clocks.sdc
  source $constraints/environment.sdc
} elseif {$view eq "model"} {
  read_liberty $out/tx_scoreboard_$corner.lib
  set file [open $::env(HANDOFF_LAYOUT)/final.v]
  set ports {}
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line] && [llength $ports] > 0} {
      break
    }
  }
  close $file
  if {[llength $ports] == 0} {
    error "compare: no ports found in $::env(HANDOFF_LAYOUT)/final.v"
  }
  set top $out/compare/handoff_top.v
  set file [open $top w]
  puts $file "module handoff_top ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  tx_scoreboard block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design handoff_top
  source $constraints/clocks.sdc
  set_propagated_clock [all_clocks]
  source $constraints/environment.sdc
} else {
  error "compare: VIEW must be block or model"
}

# Time every port from and to the clock port alone, without uncertainty
set_clock_uncertainty 0 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set period [get_property [get_clocks core_clk] period]
set inputs [get_ports {send_valid send_data[*] ack_valid ack_data[*]}]
set outputs [get_ports {send_ready ack_ready rtx_valid rtx_data[*] wupd_valid wupd_data[*]}]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs

# Write each port's worst setup and hold, or its clock-to-output range, in ps
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set path $out/compare/${view}_$corner.txt
set file [open $path w]
set count 0
foreach port [lmap object $inputs {get_full_name $object}] {
  set setup [worst_slack max -from [get_ports $port]]
  set hold [worst_slack min -from [get_ports $port]]
  if {$setup eq "" || $hold eq ""} {
    error "compare: $port reaches no register in the $view view"
  }
  puts $file [format "%s setup %.2f hold %.2f" $port [expr {$period - $setup}] [expr {-$hold}]]
  incr count
}
foreach port [lmap object $outputs {get_full_name $object}] {
  set late [worst_slack max -to [get_ports $port]]
  set early [worst_slack min -to [get_ports $port]]
  if {$late eq "" || $early eq ""} {
    error "compare: no register reaches $port in the $view view"
  }
  puts $file [format "%s late %.2f early %.2f" $port [expr {$period - $late}] $early]
  incr count
}
close $file
puts "compare: $count ports of the $view view at $corner in $path"
