# Trial top around the block

# Usage: tclsh scripts/top_netlist.tcl BLOCK_NETLIST OUT TARGET, which writes OUT.v and OUT.spef
set arguments $argv
if {[llength $arguments] != 3} {
  puts "usage: tclsh scripts/top_netlist.tcl BLOCK_NETLIST OUT TARGET"
  exit 2
}
lassign $arguments netlist out target

# The block's ports, from the module's declarations
set file [open $netlist]
set ports {}
set module ""
while {[gets $file line] >= 0} {
  if {$module eq "" && [regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $line -> module]} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
    lappend ports [list $name $direction $high $low]
  } elseif {[llength $ports] > 0 && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line]} {
    break
  }
}
close $file
if {$module ne "tx_scoreboard" || [llength $ports] == 0} {
  puts "top: no ports of tx_scoreboard found in $netlist"
  exit 1
}

# Each interface port's clock; every other port stays a port of the top
# Each interface port gets the neighbour's register on its clock: a launch register and the BUFx4 of the
# budgets at an input, a capture register at an output. The neighbours' registers hang on leaf buffers of their
# own, at most 16 each, whose delay the timing script sets so that they reach the block's mean clock arrival, as a
# top's tree balanced to the block would.
set interfaces {
  send_valid core send_data core send_ready core
  ack_valid core ack_data core ack_ready core
  rtx_valid core rtx_data core rtx_ready core
  wupd_valid core wupd_data core wupd_ready core
  reg_req reg reg_we reg reg_addr reg reg_wdata reg reg_ack reg reg_rdata reg reg_err reg
}
set through {core_clk reg_clk core_rst_n reg_rst_n scan_en scan_in scan_out}
set known [concat [dict keys $interfaces] $through]
foreach port $ports {
  if {[lindex $port 0] ni $known} {
    puts "top: the block's port [lindex $port 0] has no place in the top"
    exit 1
  }
}
foreach name $known {
  if {$name ni [lmap port $ports {lindex $port 0}]} {
    puts "top: the block has no port $name"
    exit 1
  }
}

set flop DFFHQNx1_ASAP7_75t_R
set driver BUFx4_ASAP7_75t_R
set leaf BUFx12_ASAP7_75t_L
set neighbour_leaf BUFx4_ASAP7_75t_L
set per_leaf 16

set top_ports {}
set declarations {}
set wires {}
set cells {}
set connections {}
set leaves {core {} reg {}}
set sinks {core 0 reg 0}
# {net {driver loads}} of the top's nets; a port of the top is written as port:P
set nets {}

proc joins {net pin role} {
  upvar #0 nets nets
  if {![dict exists $nets $net]} {
    dict set nets $net {driver {} loads {}}
  }
  if {$role eq "driver"} {
    dict set nets $net driver $pin
  } else {
    dict set nets $net loads [concat [dict get $nets $net loads] [list $pin]]
  }
}

# The neighbour registers' clock leaf for the next register on this clock
proc neighbour_clock {clock} {
  upvar #0 sinks sinks leaves leaves per_leaf per_leaf
  set count [dict get $sinks $clock]
  dict set sinks $clock [expr {$count + 1}]
  set index [expr {$count / $per_leaf}]
  if {$count % $per_leaf == 0} {
    dict lappend leaves $clock $index
  }
  return nb_${clock}_clk_$index
}

foreach port $ports {
  lassign $port name direction high low
  set bits [list ""]
  if {$high ne ""} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend bits $bit
    }
  }
  set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
  if {$name in $through} {
    lappend top_ports $name
    if {$name eq "core_clk" || $name eq "reg_clk"} {
      lappend declarations "  input $name;"
      set clock [string range $name 0 [expr {[string first _ $name] - 1}]]
      lappend wires "  wire ${clock}_leaf;"
      lappend connections ".${name}(${clock}_leaf)"
      joins ${clock}_leaf u_sb:$name load
    } else {
      lappend declarations "  $direction $range$name;"
      lappend connections ".${name}(${name})"
      foreach bit $bits {
        set net [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
        if {$direction eq "input"} {
          joins $net $net:P driver
          joins $net u_sb:$net load
        } else {
          joins $net u_sb:$net driver
          joins $net $net:PO load
        }
      }
    }
    continue
  }
  set clock [dict get $interfaces $name]
  lappend wires "  wire $range$name;"
  lappend connections ".${name}(${name})"
  foreach bit $bits {
    set net [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
    set label [expr {$bit eq "" ? $name : "${name}_$bit"}]
    set clock_net [neighbour_clock $clock]
    if {$direction eq "input"} {
      # Launch register toggling on its own output, then the driver that the budgets assume
      lappend wires "  wire nb_${label}_q;"
      lappend cells "  $flop nb_$label (.CLK($clock_net), .D(nb_${label}_q), .QN(nb_${label}_q));"
      lappend cells "  $driver drv_$label (.A(nb_${label}_q), .Y($net));"
      joins $clock_net nb_$label:CLK load
      joins nb_${label}_q nb_$label:QN driver
      joins nb_${label}_q nb_$label:D load
      joins nb_${label}_q drv_$label:A load
      joins $net drv_$label:Y driver
      joins $net u_sb:$net load
    } else {
      lappend wires "  wire cap_${label}_q;"
      lappend cells "  $flop cap_$label (.CLK($clock_net), .D($net), .QN(cap_${label}_q));"
      joins $clock_net cap_$label:CLK load
      joins $net u_sb:$net driver
      joins $net cap_$label:D load
    }
  }
}

# Clock leaves
# The block's clock pin and the neighbours' trunk share one buffer, the last point of the top's tree that they
# can share, so that only the block's own tree and the neighbours' branch differ. The buffer drives the pin and
# the trunk alone, so that the edge entering the block stays sharp.
foreach clock {core reg} {
  lappend cells "  $leaf top_${clock}_leaf (.A(${clock}_clk), .Y(${clock}_leaf));"
  joins ${clock}_clk ${clock}_clk:P driver
  joins ${clock}_clk top_${clock}_leaf:A load
  joins ${clock}_leaf top_${clock}_leaf:Y driver
  lappend wires "  wire nb_${clock}_trunk;"
  lappend cells "  $leaf nb_${clock}_trunk (.A(${clock}_leaf), .Y(nb_${clock}_trunk));"
  joins ${clock}_leaf nb_${clock}_trunk:A load
  joins nb_${clock}_trunk nb_${clock}_trunk:Y driver
  foreach index [dict get $leaves $clock] {
    lappend wires "  wire nb_${clock}_clk_$index;"
    lappend cells "  $neighbour_leaf nb_${clock}_leaf_$index (.A(nb_${clock}_trunk), .Y(nb_${clock}_clk_$index));"
    joins nb_${clock}_trunk nb_${clock}_leaf_$index:A load
    joins nb_${clock}_clk_$index nb_${clock}_leaf_$index:Y driver
  }
}

set text "// Trial top around tx_scoreboard, generated by scripts/top_netlist.tcl ($target) from the block's\n"
append text "// netlist: the block, a neighbour register at each interface port and the clock leaves.\n"
append text "module tx_scoreboard_top ([join $top_ports {, }]);\n"
append text "[join $declarations \n]\n[join $wires \n]\n"
append text "  tx_scoreboard u_sb ([join $connections {, }]);\n"
append text "[join $cells \n]\nendmodule\n"
set file [open $out.v w]
puts -nonewline $file $text
close $file

# Stand-in parasitics of the top's nets
# The neighbours abut, so each net is a star of 20 ohm from the driver to each load with 2 fF at each end,
# and a port's net carries the 4 fF of the budgets.
set lines [list "*SPEF \"ieee 1481-1999\"" "*DESIGN \"tx_scoreboard_top\"" "*DATE \"\"" "*VENDOR \"\"" \
  "*PROGRAM \"scripts/top_netlist.tcl ($target)\"" "*VERSION \"\"" "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"" \
  "*DIVIDER /" "*DELIMITER :" "*BUS_DELIMITER \[\]" "*T_UNIT 1 PS" "*C_UNIT 1 FF" "*R_UNIT 1 OHM" "*L_UNIT 1 HENRY" ""]
set wire_ohm 20
set end_ff 2
dict for {net ends} $nets {
  set driver [dict get $ends driver]
  set loads [dict get $ends loads]
  if {$driver eq "" || [llength $loads] == 0} {
    puts "top: net $net has no driver or no load"
    exit 1
  }
  set total [expr {$end_ff * (1 + [llength $loads])}]
  lappend lines "*D_NET $net $total" "*CONN"
  # A port of the top is its own node: an input drives its net, an output loads it.
  set nodes {}
  foreach pin [concat [list $driver] $loads] {
    if {[regexp {^(.*):P(O?)$} $pin -> port output]} {
      lappend lines "*P $port [expr {$output eq "O" ? "O" : "I"}]"
      lappend nodes $port
    } else {
      lappend lines "*I $pin [expr {$pin eq $driver ? "O" : "I"}]"
      lappend nodes $pin
    }
  }
  lappend lines "*CAP"
  set index 0
  foreach node $nodes {
    lappend lines "[incr index] $node $end_ff"
  }
  lappend lines "*RES"
  set index 0
  foreach node [lrange $nodes 1 end] {
    lappend lines "[incr index] [lindex $nodes 0] $node $wire_ohm"
  }
  lappend lines "*END" ""
}
set file [open $out.spef w]
puts -nonewline $file [join $lines \n]
close $file
puts "top: [dict get $sinks core] core_clk and [dict get $sinks reg] reg_clk neighbour registers, [dict size $nets] nets in $out.v and $out.spef"
