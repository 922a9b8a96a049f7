# tx_scoreboard, functional mode

set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc
source $sdc_dir/environment.sdc

# Functional mode runs with scan shift off, so the tester holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $sdc_dir/send.sdc
source $sdc_dir/ack.sdc
source $sdc_dir/rtx.sdc
source $sdc_dir/wupd.sdc
source $sdc_dir/reg.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
