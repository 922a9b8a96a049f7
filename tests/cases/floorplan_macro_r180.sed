# Macro turned R180
# Applied to a placed DEF, this turns u_tag0_lo's macro upside down, which the floorplan check
# must refuse.
# Refused by: macros
/^ *- u_state\/u_tag0_lo\/u_macro fakeregfile_128x64 /s/) F\{0,1\}[NS] ;$/) S ;/
