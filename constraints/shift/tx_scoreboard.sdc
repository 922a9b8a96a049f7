# tx_scoreboard, scan shift mode

set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc
source $sdc_dir/../func/environment.sdc

# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $sdc_dir/ports.sdc
source $sdc_dir/../func/crossings.sdc
