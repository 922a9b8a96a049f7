# Scan insertion

# Name the scan twin of a plain flop, or nothing
# ASAP7 has SDFH and SDFL for the DFFHQN and DFFLQN families, with the same QN output.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return "SDF${edge}x${drive}_${flavor}"
  }
  return ""
}

# Find a port by its plain name
# A netlist with split bus ports gives odb names with escaped brackets.
proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "scan: no port $name"
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Replace every plain flop by its scan twin
# The twins have two more pins, so odb can't swap the master in place: each flop is rebuilt under
# its own name with its nets, and SE joins scan_en.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[find_port scan_en] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $refused] > 0} {
    error "scan swap: [llength $refused] flops have no scan twin, first: [lindex $refused 0]"
  }
  puts "scan swap: $swapped flops now scan flops"
  return $swapped
}

# Tell whether a flop samples another clock domain or an asynchronous input
proc samples_crossing {inst domain_of} {
  set own [dict get $domain_of [$inst getName]]
  foreach source [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only -flat] {
    if {[lsearch -exact $::asynchronous_inputs [get_full_name $source]] >= 0} {
      return 1
    }
    foreach cell [get_cells -quiet -of_objects $source] {
      set driver [sta::sta_to_db_inst $cell]
      if {$driver eq "NULL"} {
        continue
      }
      set name [$driver getName]
      if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $own} {
        return 1
      }
    }
  }
  return 0
}

# Order a band of flops as a loop that starts and ends at the west edge
proc order_band {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set homeward [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach flop [concat $outward $homeward] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Join scan_in, the chain's flops and scan_out
proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set input [find_port "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $net
    }
  }

  # Move scan_out onto the last flop, and drop the tie or buffers that drove it before
  set port [find_port "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# Stitch the chains by location
# Each clock domain gets its own chains, and core_clk's flops are cut into bands of equal count.
# A chain never ends on a flop that samples another domain (a synchronizer's first stage) or
# on one whose output is already a port.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domain_of {}
  set flops_of {}
  foreach {clock chains} $::scan_domains {
    dict set flops_of $clock {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![is_scan_flop $inst]} {
        continue
      }
      if {[dict exists $domain_of [$inst getName]]} {
        error "scan stitch: [$inst getName] is clocked by two domains"
      }
      dict set domain_of [$inst getName] $clock
      set box [$inst getBBox]
      dict lappend flops_of $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
      error "scan stitch: [$inst getName] has no clock domain"
    }
  }

  # Cut each domain into chains, lowest first
  set chains {}
  foreach {clock count} $::scan_domains {
    set flops [lsort -real -index 2 [dict get $flops_of $clock]]
    set total [llength $flops]
    if {$total < $count} {
      error "scan stitch: $total flops on $clock for $count chains"
    }
    set first 0
    for {set band 0} {$band < $count} {incr band} {
      set last [expr {($band + 1) * $total / $count - 1}]
      set order [order_band [lrange $flops $first $last]]
      set middle [lindex $flops [expr {($first + $last) / 2}] 2]
      lappend chains [list $clock $middle $order]
      set first [expr {$last + 1}]
    }
  }

  # Keep crossings and port drivers off the chain ends
  set fixed {}
  foreach chain $chains {
    lassign $chain clock middle order
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0} {
      set inst [lindex $order $tail]
      set net [[$inst findITerm QN] getNet]
      set drives_port [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
      if {!$drives_port && ![samples_crossing $inst $domain_of]} {
        break
      }
      incr tail -1
    }
    if {$tail == 0} {
      error "scan stitch: no flop on $clock may end a chain"
    }
    set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
    lappend fixed [list $clock $middle $order]
  }

  # Give each domain its own ports, and its chains these ports in the order of their pins
  set index 0
  foreach {clock count} $::scan_domains {
    set ports {}
    for {set port 0} {$port < $count} {incr port} {
      set box [[lindex [[find_port "scan_in\[$index\]"] getBPins] 0] getBBox]
      lappend ports [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr index
    }
    set own [lsort -real -index 1 [lsearch -all -inline -index 0 $fixed $clock]]
    foreach chain $own port [lsort -real -index 1 $ports] {
      lassign $chain clock middle order
      connect_chain [lindex $port 0] $order
      puts [format "scan chain %2d: %-8s %5d flops" [lindex $port 0] $clock [llength $order]]
    }
  }
  if {$index != $::scan_chains} {
    error "scan stitch: the domains take $index scan ports, not $::scan_chains"
  }
}

# Split loads {iterm x y} into groups of at most a count, halving the longer side each time
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# Give scan_en its own buffer tree
# Both modes hold scan_en constant, so repair leaves its net alone, and the tree is built here
# level by level: each group of nearby loads gets a buffer at its centre, until the port drives
# few enough.
proc build_enable_tree {cell fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set source [[find_port scan_en] getNet]

  # Take out the buffers and inverters that placement put on the net
  set repeaters {}
  set pins {}
  set pending [list [list $source 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $kind]} {
        lappend repeaters $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $kind]}]]
      } elseif {$inverted} {
        error "scan enable: [$inst getName] gets the enable inverted"
      } else {
        lappend pins $iterm
      }
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $source
  }
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set removed [llength $repeaters]

  # Group the loads by place, a level at a time
  set loads {}
  foreach iterm [$source getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  puts "scan enable: $removed buffers of placement taken out, [llength $loads] loads"
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout] {
      set name "scan_en_tree_${level}_$index"
      set net [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $source
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next
    incr count $index
    incr level
  }
  puts "scan enable: $count buffers in $level levels"
}
