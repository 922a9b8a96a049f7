# Synthesis of tx_scoreboard with gatesyn

if {[llength $argv] < 5} {
    puts stderr "usage: gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR SDC THREADS RTL_FILES.."
    exit 2
}
lassign $argv platform out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# Slow-corner libraries, LVT first, the macro last
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeregfile_128x64.lib

# Layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# Weak and tiny cells crowd the pins, as in the platform's own list, and scan flops come in after the floorplan.
# Every flop must have a scan twin, and the SDFH cells have only QN, so DFFHQx4 and the other Q-output or
# set-reset flops are barred. Clock gates are only the instantiated ones, since gating is not inferred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Units and wrappers stay as modules
set_keep_hierarchy {
    send_recorder ack_aligner ack_merge path_tracker rtx_scanner window_update reg_port reg_bank state_memory
    sram_2p_128x64 clock_gate sync_cell reset_sync
}

# Registers as written
# Every register of the source keeps its cell and stores its own value, not the complement, so that the
# sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Defines of the design description, such as the path count of a derivative
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        read_rtl -define $define
    }
}
read_rtl -top tx_scoreboard $sources
read_sdc -read_dir /opt/signoff $sdc

# Extra constraints of synthesis alone, such as the ECO's margin for the routed clock tree
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
    read_sdc $::env(SYNTH_EXTRA_SDC)
}

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical u_icg]
set_dont_touch $gates
puts "synthesis: [llength $gates] clock gates kept"

synthesize -stages $out/stages
report_results
write_netlist $out/tx_scoreboard.v
write_register_record $out/registers.tsv

# Count cells by unit and threshold voltage
set units {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    set ref [get_property $cell ref_name]
    set vt macro
    regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt
    set register [regexp {^(DFF|SDF|DHL|DLL)} $ref]
    foreach {key value} [list cells 1 registers $register area [get_property $cell area] $vt 1] {
        dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $value : $value}]
    }
}

# Write the unit table
set total {}
set channel [open $out/cells_by_unit.txt w]
puts $channel [format "%-16s %8s %9s %11s %7s %7s %7s %6s" unit cells registers area_um2 LVT RVT SLVT macros]
foreach unit [lsort [dict keys $units]] {
    set row {}
    foreach key {cells registers area L R SL macro} {
        set value [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] : 0}]
        lappend row $value
        dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + $value : $value}]
    }
    puts $channel [format "%-16s %8d %9d %11.1f %7d %7d %7d %6d" $unit {*}$row]
}
puts $channel [format "%-16s %8d %9d %11.1f %7d %7d %7d %6d" total {*}[lmap key {cells registers area L R SL macro} { dict get $total $key }]]
close $channel

# Write the area table and hold the SLVT share
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "fakeregfile_128x64"} { set macro_area [expr {$macro_area + [get_property $cell area]}] }
}
set standard [expr {[dict get $total cells] - [dict get $total macro]}]
set slvt_share [expr {100.0 * [dict get $total SL] / $standard}]
set channel [open $out/area.txt w]
puts $channel [format "%-28s %12s" item value]
puts $channel [format "%-28s %12d" "standard cells" $standard]
puts $channel [format "%-28s %12d" "macros" [dict get $total macro]]
puts $channel [format "%-28s %12d" "registers" [dict get $total registers]]
puts $channel [format "%-28s %12.1f" "standard cell area (um2)" [expr {[dict get $total area] - $macro_area}]]
puts $channel [format "%-28s %12.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-28s %12.1f" "total area (um2)" [dict get $total area]]
foreach {key label} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-28s %11.1f%%" "$label share of cells" [expr {100.0 * [dict get $total $key] / $standard}]]
}
close $channel
puts "synthesis: [dict get $total cells] cells, area [format %.1f [dict get $total area]] um2, SLVT [format %.1f $slvt_share]% of standard cells"
if {$slvt_share > 25.0} {
    puts stderr "synthesis: SLVT share [format %.1f $slvt_share]% is over the 25% limit"
    exit 1
}
