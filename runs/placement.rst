First placement at four paths
=============================

``make flow-place`` at commit ``d606773``: synthesis, floorplan sized for 52% starting utilization, power grid, scan
swap, global placement with the sixteen chains stitched by location, placement repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 204.120 x 102.060 um (20,832.5 um2)
   * - starting utilization
     - 51.97% (cells with scan flops 7,957.1 um2, macros 2,528.1 um2, core 20,175.8 um2)
   * - placed utilization with taps and repair
     - 53.5%
   * - placed instances
     - 53,789
   * - scan chains
     - 15 on ``core_clk`` of 797 or 798 flops, 1 on ``reg_clk`` of 89
   * - worst setup slack at SS, ideal clocks, estimated wires
     - +69.6 ps, WNS 0, TNS 0

The worst path runs from the loss-distance register of path 2 through the limit subtraction and the slot mask of
A5 to ``u_track/a5_lost[118]``::

    Startpoint: u_bank/distance[2][7]$_SDFFE_PP0P_
    Endpoint: u_track/a5_lost[118]$_DFF_P_
    ...
    69.6   slack (MET)

The next worst are the 32-bit event counters of the register bank, whose increment synthesis builds as a chain of OR
gates (+52 ps at the trial synthesis).

The flow's gates were seen to fail on bad inputs: with the send port's input delays removed the constraint gate stopped
global placement with 82 findings; the floorplan check refused a macro turned R180 and a clock pin moved off the west
edge. No long path needed an RTL change at this stage.

Not run here: clock tree, routing, hold, power.
