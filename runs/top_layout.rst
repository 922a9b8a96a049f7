Trial top in layout on the abstract
===================================

Until this run the abstract had been read back only by the project's own checks. ``make top-layout`` and ``make
top-layout-8path`` at commit ``60d13d7`` built a trial top in layout on each design's abstract, from the top netlist
of the timing trial: the block ``u_sb``, a neighbour register at each interface port with its driver, and the clock
buffers, 708 cells in all. The block is placed fixed in the die's north-east corner. The margins along its south and
west pin edges are sized for the neighbours over the stretch of each edge that the pins take, at 40% utilization
there, plus a 0.54 um halo that keeps the rows off the block. M7 straps are laid from the die's edges onto the
block's supply pins at the pitch recorded with the pin order. The neighbours were placed and routed on M2 to M7.
Each layout took 1 to 2 s on four threads, and the five bad cases about two minutes, most of it the router's rounds on
the pin under the obstruction.

.. list-table::
   :header-rows: 1

   * - design
     - die (um)
     - margins, south and west (um)
     - rows' utilization
     - wire length (um)
     - vias
     - router violations
     - checks
   * - released block
     - 209.952 x 106.212
     - 1.992 and 3.672
     - 28.5% (171.5 of 601.9 um2)
     - 2,132
     - 4,015
     - 0
     - 7 of 7 pass
   * - eight-path derivative
     - 230.472 x 116.472
     - 1.992 and 3.672
     - 26.3% (173.8 of 661.7 um2)
     - 2,187
     - 3,933
     - 0
     - 7 of 7 pass

The checks read the routed database, apart from the router's count. The released block's report::

    PASS route 0 violations at the last pass, 0 in the report
    PASS placement 0 cells over the block
    PASS ports 37 ports, 0 off the west and south edges
    PASS nets 745 nets traced, 0 open, 0 pins without a wire (118 nets of one pin)
    PASS pins 435 of 435 signal pins of u_sb reached
    PASS obstructions 0 wire shapes over the block's 760 obstructions
    PASS supply 314 supply pins of u_sb, 314 strap ends, 0 faults

The 118 nets of one pin are the capture registers' unused outputs.

``runs/top_layout.png`` is the released block's routed top, and ``runs/top_layout_west.png`` its west margin, both
drawn by ``scripts/top_layout_picture.tcl`` in ``make top-layout``. The neighbours sit in the narrow margins west and
south of the block, and the M7 straps reach the block's supply pins along its north and south edges.

.. image:: top_layout.png
   :width: 640
   :alt: trial top with the block in the north-east corner and its neighbours along the west and south edges

First sizing of the margins
---------------------------

The first runs spread each margin's cells over the block's whole edge. The derivative's west margin then came out
1.512 um deep, which leaves 0.756 um of row between the halo and the two end caps, less than a register's 1.080 um.
Its 121 west neighbours were placed in the south margin, and the wire length was 9,356 um against 3,343 um for the
released block. Sizing each margin over the stretch that its pins take (188 um of the south edge, 36 um of the west)
gave 2,163 um and 2,102 um, before the clock buffers below were added.

Clock buffers and extraction
----------------------------

The buffer that drives each of the block's clock pins is placed beside the pin (``top_core_leaf`` at 3.240, 54.000 um
in the released top) before the placer runs, and a second buffer takes the neighbours' leaves, so that the pin sees a
short wire and a light load. Left to the placer among the neighbours' leaves, the buffer's long wire to the pin slowed
the edge into the block's tree (run record Timing in a trial top). The routed top's wires are then extracted with the
derived rules into ``top.spef``, which ``make top-timing-routed`` times.

Bad cases
---------

``make top-layout-bad`` applies each case and fails unless the checks named in its ``Refused by`` line fail. Both
designs refused all five:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - refused by
   * - ``top_layout_pin_under_block``
     - the abstract's ``ack_data[100]`` moved 20 um into the block, under the M5 obstruction
     - route (4 violations left, global route congested) and obstructions (10 wire shapes over them)
   * - ``top_layout_supply_pin_moved``
     - the abstract's first south VSS pin moved a quarter pitch east
     - supply (the pin uncovered, and the strap on no pin)
   * - ``top_layout_wire_removed``
     - the routed wire of ``send_data[7]`` removed
     - nets and pins
   * - ``top_layout_cell_under_block``
     - the register ``nb_send_valid`` moved into the block
     - placement
   * - ``top_layout_port_north``
     - the port ``scan_en`` moved to the north edge
     - ports

The router reached the moved ``ack_data[100]`` through the obstruction rather than leave it open, so the pin check
alone would have passed that layout. The obstruction check catches it from the database.

What the abstract showed
------------------------

Every signal pin lies on the top's M4 or M5 track when the block's corner is on a multiple of 0.048 um, and the
router reached each from outside the block through its window, with no wire over an obstruction. Every supply pin
lies where the pin order's straps line puts it. The abstract obstructs M7 over the whole block between the pin
windows, the block's own straps included. A top strap can therefore reach only 1.08 um into the block, and a chip
grid at the same pitch can't cross the block on M7 without overlapping the obstruction: with the released block's
straps drawn from the die's south edge to its north edge, the router reported 157 shorts, one for each strap, each
against ``u_sb`` on M7. That matches a block fed only at its north and south edges, but the top can't add M7 over
it. The clock ports carry ``USE SIGNAL``, as in the block's database. The abstract has no antenna figures, and the
kit's LEF has no antenna rules.

Not checked
-----------

* The neighbours' rails are joined to no grid. The straps stand only for the feed to the block's supply pins.
* No clock tree was built: the neighbours' leaves are the netlist's buffers, and their delays are set in timing.
  The routed top was extracted and timed (run record Timing in a trial top) but not repaired for hold.
* No DRC beyond the router's own, and no GDS, LVS or antenna check.
