# Clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]

# Follow a clock pin up through buffers to the net that the tree grew from
proc tree_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Take the macros' clock pins off their net
# The tree builder would give the macros a tree of their own, clocked well before the flops, so
# they join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Build the tree from BUFx12 down, bounding the skew
# Without -max_skew the builder spends skew on timing.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30 -sink_clustering_enable

# Hang each macro clock pin on the leaf of its nearest ungated flop
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    lappend flops [list [$clock_net getName] [[tree_root $clock_net] getName] [$box xMin] [$box yMin]]
  }
}
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best {}
  set distance {}
  foreach flop $flops {
    lassign $flop leaf flop_root flop_x flop_y
    if {$flop_root ne $root} {
      continue
    }
    set span [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance eq "" || $span < $distance} {
      set best $leaf
      set distance $span
    }
  }
  if {$best eq ""} {
    error "clock: no flop on the tree of $root near [[$iterm getInst] getName]"
  }
  $iterm connect [$block findNet $best]
}
puts "clock: [llength $macro_clocks] macro clock pins on register leaves"

# Time against the built tree
# The constraints are read again so that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement
connect_supplies
check_supplies
save_stage 5_clock
