# First ECO of the released block

source [file join [file dirname [info script]] settings_function_eco.tcl]

# Names of added cells and nets
set eco_prefix eco1_

# Keep the patch's cells beside the late logic that they join
set eco_place_by_drivers 1

# Buffer every input at its pin that the patch's decode and compares load
set eco_buffer_patched_inputs 1
