# Second ECO of the eight-path derivative

# The derivative's own settings hold for its routed layout
source [file join [file dirname [info script]] settings_8path.tcl]
source [file join [file dirname [info script]] settings_function_eco.tcl]

# Names of added cells and nets, apart from those of the first ECO
set eco_prefix eco2_

# Keep the patch's cells beside the late logic that they join
set eco_place_by_drivers 1

# Buffer an input at its pin once the patch's compare reaches it from the far units
set eco_port_reach 15
