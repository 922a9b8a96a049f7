# Moved signal pin
# Applied to the abstract, this moves send_valid 1.152 um west along the south edge, out of its
# group onto a place where the layout has no pin. The abstract check must refuse it.
# Refused by: pins
/^  PIN send_valid$/,/^  END send_valid$/s/RECT [0-9.]* 0 [0-9.]* \([0-9.]*\) ;/RECT 2.88 0 2.904 \1 ;/
