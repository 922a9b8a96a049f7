# M7 strap moved up to M8
# Applied to the final DEF, this puts the first M7 supply strap on M8, which the stack check
# must refuse.
# Refused by: def
0,/NEW M7 /s/NEW M7 /NEW M8 /
