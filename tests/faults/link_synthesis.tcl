# Synthesized netlist as the final DEF

# A fault in a crossing needs no layout: the linked netlist, written where the configuration looks for the
# final DEF, gives the check its cells and connections.
set platform build/tech/platform
set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]
set netlist $build/synth/tx_scoreboard.v
set output $build/flow/final.def

# Read the layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Link and write
puts "faults: linking $netlist"
read_verilog $netlist
link_design tx_scoreboard
file mkdir [file dirname $output]
write_def $output
puts "faults: wrote $output with [llength [[ord::get_db_block] getInsts]] instances"
