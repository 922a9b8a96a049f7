Trial synthesis and the number of paths
=======================================

The requirements accept 4 to 8 paths per connection and ask for about 50,000 placed instances. The first synthesis at
``PATHS`` = 8 gave 57,856 cells and 13,777 flops, and 64,848 instances after placement, 30% over the target. Each value
was then synthesized from the same RTL and taken through the floorplan, scan swap, global placement with chain
stitching and detailed placement, with the real flow and its checks.

.. list-table::
   :header-rows: 1

   * - ``PATHS``
     - macros
     - cells
     - flops
     - placed instances
     - die (um)
   * - 4
     - 9
     - 47,739
     - 12,048
     - 53,367
     - 204.1 x 102.1
   * - 5
     - 11
     - 54,156
     - 13,633
     - 60,415
     -
   * - 6
     - 12
     - 56,249
     - 13,681
     - 62,965
     -
   * - 8
     - 12
     - 57,856
     - 13,777
     - 64,848
     - 224.6 x 112.3

The scanner was the largest surprise: each of its eight buffer entries keeps a loss vector with the tags of all 128
slots. At ``PATHS`` = 4 its third tag plane still took 1,024 flops of constant zeros, because synthesis keeps every
register. The plane is now built only where tags have three bits, which took the ``PATHS`` = 4 count from 57,000 to
53,367 placed instances (the row above). The macros that ``PATHS`` leaves unused are no longer instantiated either, so the
equivalence proof pairs every macro.

``PATHS`` = 4 comes nearest the target and was chosen. The floorplan script now pairs whatever macros the netlist holds,
with the base macro alone in the centre, and the acknowledge pins were packed at 0.576 um so that they fit the narrower
south edge. The SLVT share after synthesis is 6.4% of cells.

Not run here: clock tree, routing, power.
