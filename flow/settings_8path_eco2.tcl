# Second ECO of the eight-path derivative

# The derivative's own settings hold for its routed layout
source [file join [file dirname [info script]] settings_8path.tcl]
source [file join [file dirname [info script]] settings_function_eco.tcl]

# Names of added cells and nets, apart from those of the first ECO
set eco_prefix eco2_

# Keep the patch's cells beside the late logic that they join
set eco_place_by_drivers 1

# Buffer every input at its pin that the patch's decode and compares load
set eco_buffer_patched_inputs 1
