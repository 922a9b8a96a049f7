# Constraint read check

# Slow-corner libraries and the netlist
set nldm $::env(TECH_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design tx_scoreboard

# Read before the tree and show what stays open
set ::clock_tree_built 0
puts "constraints: reading $::env(SDC) before the tree"
read_sdc $::env(SDC)
check_setup -verbose
report_checks -path_delay max -format end -group_path_count 2
report_checks -path_delay min -format end -group_path_count 2

# Read again as after the tree
# Without a tree the propagated latencies mean nothing, so only the reading is checked.
set ::clock_tree_built 1
puts "constraints: reading $::env(SDC) again as after the tree"
read_sdc $::env(SDC)
