# Eight-path derivative settings

# Floorplan
# The outline follows the netlist at 52% until the derivative's RTL is frozen.
unset -nocomplain frozen_rows
