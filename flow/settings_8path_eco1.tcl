# First ECO of the eight-path derivative

# The derivative's own settings hold for its routed layout
source [file join [file dirname [info script]] settings_8path.tcl]
source [file join [file dirname [info script]] settings_function_eco.tcl]

# Names of added cells and nets
set eco_prefix eco1_
