# ECO edits: scan enable tree and slew

# Split each overloaded enable net again
# Timing repair after the tree takes buffers out of it, since scan_en is constant in both modes, and
# hangs their loads on the buffer above. Each net of the tree that drives more than the tree's fanout
# gets buffers again, one for each group of nearby loads.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $enable_tree_cell]
set added 0
foreach net [$block getNets] {
  if {![string match scan_en_tree_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $enable_tree_fanout} {
    continue
  }
  set index 0
  foreach group [split_loads $loads $enable_tree_fanout] {
    set name "eco_[$net getName]_$index"
    set branch [odb::dbNet_create $block ${name}_net]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    incr index
  }
  puts "eco: [$net getName] drove [llength $loads] loads, now $index buffers"
  incr added $index
}
puts "eco: $added enable buffers added"

# Repair slew on the placement estimate
# Hold repair after routing puts small delay cells in front of wide macro inputs, and no slew repair
# follows it there. One such cell drove the 64 write-data pins of a tag macro at 0.35 ns at SS, over
# the 0.32 ns limit.
estimate_parasitics -placement
repair_design
