# Supply pin off the strap pitch
# Applied to the abstract, this moves the first VSS pin at the south edge 0.64 um east, a quarter
# of the pitch recorded with the pin order, so that the top's VSS strap covers only part of it.
# Refused by: supply
s/^        RECT 2.088 0 2.632 1.08 ;$/        RECT 2.728 0 3.272 1.08 ;/
