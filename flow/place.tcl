# Placement repair and legalization

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl

# Lift the channel caps
# The legalizer treats a capped area as blocked and would empty the channels, so the caps serve
# global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports, and give scan_en a tree of its own
# Every port that switches needs a cell of its own at the pin, which repair keeps. The constant
# scan_en gets the root of its tree instead, and each clock the root of its own.
buffer_ports -inputs -outputs
build_enable_tree $enable_tree_cell $enable_tree_fanout
if {$enable_tree_kept} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner, then legalize
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
connect_supplies
check_supplies

# Report the placed timing at the slow corner
estimate_parasitics -placement
tee -variable ::slack_text -quiet [list report_worst_slack -max -digits 1]
tee -variable ::tns_text -quiet [list report_tns -max -digits 1]
if {![regexp {(-?[0-9.]+)\s*$} [string trim $::slack_text] -> worst] ||
    ![regexp {(-?[0-9.]+)\s*$} [string trim $::tns_text] -> tns]} {
  error "timing: can't read '$::slack_text' or '$::tns_text'"
}
set report $build/reports/place_timing.rpt
set file [open $report w]
puts $file [format "wns %.1f ps\ntns %.1f ps\nworst slack %.1f ps, at SS with estimated wires and ideal clocks\n" \
  [expr {min(0.0, $worst)}] $tns $worst]
close $file
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
puts "placed timing at SS: worst slack $worst ps, tns $tns ps, paths in $report"
save_stage 4_place
