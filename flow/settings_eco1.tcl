# First ECO of the released block

source [file join [file dirname [info script]] settings_function_eco.tcl]

# Names of added cells and nets
set eco_prefix eco1_

# Keep the patch's cells beside the late logic that they join
set eco_place_by_drivers 1

# Buffer an input at its pin once the patch's compare reaches it from the far units
set eco_port_reach 15
