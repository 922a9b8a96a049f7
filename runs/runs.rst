Runs
====

Each row is a run that decided something. Slack is at SS with 5% OCV and 35 ps setup uncertainty. Hold is not
judged before the clock tree. Area is the standard-cell area with scan flops, without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, ``PATHS`` 4 to 8
     - ``2e19621``
     - detailed placement, four values
     - 0 at each
     - 0
     - not judged
     - not run
     - not run
     - 7,957 at ``PATHS`` 4, 9,369 at 8
     - Trial synthesis and the number of paths
   * - first placement at ``PATHS`` 4
     - ``d606773``
     - detailed placement
     - 0 (worst +69.6)
     - 0
     - not judged
     - not run
     - not run
     - 7,957 at the floorplan, 53.5% utilization placed
     - First placement at four paths
   * - first full pass
     - ``0eb0e0c``
     - GDS and the whole sign-off
     - +63.0 (SS, ``func``)
     - 0
     - +6.4 at FF, +30.3 at SS
     - 18 gcell edges over the reduced capacity, none over the real one
     - 0
     - 8,760, 56.4% utilization
     - First full pass to GDS and sign-off
   * - credit with the scanner backlog, no setup margin
     - ``e0e5ab6``
     - GDS, sign-off slack
     - +56.9 (SS, ``func``)
     - 0
     - +8.0 at FF
     - 45 gcell edges over the reduced capacity, none over the real one
     - 0 (router)
     - 56.9% utilization at the end
     - Acknowledgment stall and the scanner backlog
   * - M7 pitch of 3.84 um
     - ``e0e5ab6``
     - GDS, sign-off power and IR
     - not judged
     - not judged
     - not judged
     - 12 gcell edges over the reduced capacity, none over the real one
     - 0 (router)
     - VDD drop 1.89%
     - Power grid against signal routing
   * - final layout, setup margin 80 ps
     - ``c052a19``
     - GDS and the whole sign-off
     - +108.9 (SS, ``func``)
     - 0
     - +7.7 at FF, +29.6 at SS
     - 33 gcell edges over the reduced capacity, none over the real one
     - 0
     - 56.8% utilization at the end
     - Worst paths of the final layout, Final layout and sign-off
   * - hand-off views of the final layout
     - ``2b2bc84``
     - abstract, models, constraints, scan description
     - model within 0.85 of the block
     - not judged
     - not judged
     - not judged
     - not judged
     - unchanged
     - Hand-off views of the final layout
   * - release 1.0, fresh clone
     - ``fc7282f``
     - GDS, hand-off views and the whole sign-off with the release bars
     - +108.9 (SS, ``func``)
     - 0
     - +7.7 at FF, +29.6 at SS
     - none over the real capacity
     - 0
     - 56.8% utilization at the end
     - Release 1.0
   * - eight-path derivative, first floorplan and placement
     - ``de946b0``
     - detailed placement
     - 0 (worst +150.2)
     - 0
     - not judged
     - not run
     - not run
     - 9,379 at the floorplan, 54.2% placed
     - First full pass of the eight-path derivative
   * - eight-path derivative, rows 1.08 um off the macro pins, then channels weighted by load
     - ``de946b0``
     - detailed routing, stopped
     - not judged
     - not judged
     - not judged
     - 20 and 27 gcell edges over the reduced capacity, none over the real one
     - 17, then 31 (router)
     - unchanged
     - First full pass of the eight-path derivative
   * - eight-path derivative, first full pass
     - ``21562e9``
     - GDS and the whole sign-off
     - +127.3 (SS, ``func``)
     - 0
     - +9.0 at FF, +18.3 at SS
     - none over the real capacity
     - 0
     - 10,379, 56.5% utilization at the end
     - First full pass of the eight-path derivative
   * - eight-path derivative, scan enable ECO, recorded
     - ``04483a2``
     - GDS and the whole sign-off with ``--record``, faults and record not finished
     - +127 (SS, ``func``)
     - 0
     - not read, no report yet
     - none over the real capacity
     - 0
     - 56.5% utilization at the end; one pin over the slew limit
     - First full pass of the eight-path derivative
   * - eight-path derivative, slew ECO, layout checks
     - ``c738755``
     - GDS, sign-off parasitics, electrical, slack, corners, routing
     - +127.2 (SS, ``func``)
     - 0
     - +8.4 at FF, +18.2 at SS
     - not judged
     - 0
     - 56.5% utilization at the end
     - First full pass of the eight-path derivative
   * - eight-path derivative, hand-off views
     - ``31eae96``, layout of ``d32550a``
     - abstract, models, constraints, scan description; sign-off rebuilt, slack, clocks, power and IR
     - +104.2 (SS, ``func``)
     - 0
     - +7.7 at FF, +24.8 at SS
     - not judged
     - not judged
     - unchanged
     - Hand-off views of the eight-path derivative
   * - eight-path derivative, M5 strips in the pin columns
     - ``d32550a``
     - GDS; sign-off slack, electrical and routing
     - +104.2 (SS, ``func``)
     - 0
     - +7.7 at FF, +24.8 at SS
     - none over the real capacity
     - 0, and 0 at the placement that gave 37
     - not read
     - Routing margin at the macro pins of the eight-path derivative
   * - eight-path derivative, setup repaired to 130 ps and hold to 6 ps
     - ``1eb9524``, cases at ``2615e47``
     - GDS; sign-off slack, electrical and routing; routing at three more placements
     - +153.5 (SS, ``func``)
     - 0
     - +8.6 at FF, +32.4 at SS
     - none over the real capacity
     - 0 at each of the four placements, 37 in the bad case
     - 57.2% utilization at the end, 72,501 standard cells
     - Routing margin at the macro pins of the eight-path derivative
   * - eight-path derivative, whole sign-off, recorded
     - ``1eb9524``
     - GDS and the whole sign-off with ``--record``: SIGNOFF PASS, four planted faults caught
     - +153.5 (SS, ``func``)
     - 0
     - +8.6 at FF, +32.4 at SS
     - none over the real capacity
     - 0
     - 10,547.8, 57.2% utilization at the end
     - Whole sign-off of the eight-path derivative
   * - bench cases of the backlog wrap and of all maxima, with their bad cases
     - ``95c171c``
     - bench at four and eight paths, ``make bench-bad`` and ``bench-bad-8path``: each bad input refused
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - unchanged
     - Bench cases for the backlog wrap and for every path's maximum
   * - bench in one process per run, both designs
     - ``fb647f3``
     - sign-off's bench check: 16 of 16, same logs and figures, built in about 3 minutes instead of about 40
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - unchanged
     - Release 1.1
   * - release 1.1, eight-path derivative, fresh clone
     - ``ffb7a5b``
     - GDS, hand-off views and the whole sign-off with the release bars: SIGNOFF PASS
     - +153.5 (SS, ``func``)
     - 0
     - +8.6 at FF, +32.4 at SS
     - none over the real capacity
     - 0
     - 10,547.8, 57.2% utilization at the end
     - Release 1.1
   * - release 1.1, released block, fresh clone
     - ``ffb7a5b``
     - GDS, hand-off views and the whole sign-off with the release bars: SIGNOFF PASS
     - +108.9 (SS, ``func``)
     - 0
     - +7.7 at FF, +29.6 at SS
     - none over the real capacity
     - 0
     - 8,846.4, 56.8% utilization at the end
     - Release 1.1
   * - trial top in layout on the abstract, both designs
     - ``60d13d7``
     - detailed route of the top's 708 neighbour cells, every block pin reached
     - not judged
     - not judged
     - not judged
     - none
     - 0
     - 171.5 and 173.8 in the margins, 28.5% and 26.3% of the rows
     - Trial top in layout on the abstract
   * - first ECO of the derivative, ``ACK_DUPLICATE`` on the routed layout of release 1.1
     - ``5f9d3b7``
     - patch, incremental route, repair, GDS, hand-off views and the whole sign-off: 30 checks passed, ``faults``
       failed on one entry of the configuration
     - +142.0 (SS, ``func``)
     - 0
     - +8.3 at FF, +32.1 at SS
     - not judged (incremental routing of 2,578 nets)
     - 0
     - 10,597.6, 57.4% utilization at the end; 707 cells added, 326 removed, none moved
     - First ECO of the eight-path derivative
   * - release 1.2, derivative after its first ECO, fresh clone
     - ``3408a8d``
     - rebuild of the derivative, the ECO to GDS, hand-off views and the whole sign-off with the release bars:
       SIGNOFF PASS
     - +142.0 (SS, ``func``)
     - 0
     - +8.3 at FF, +32.1 at SS
     - not judged (incremental routing of 2,578 nets)
     - 0
     - 10,597.6, 57.4% utilization at the end
     - Release 1.2
   * - ECO of the released block, discard at the open's edge, first layout
     - ``03ff824``, with the patch script of ``082b962``
     - patch and incremental route, with new cells placed by every pin of their nets: setup missed
     - -97.4 (SS, ``func``, ``wupd_valid``)
     - -134.4
     - +7.4 at FF
     - not judged (incremental routing of 283 nets)
     - 0
     - not taken; 105 patch cells
     - Discard at the open's edge
   * - ECO of the released block, discard at the open's edge
     - ``d561f54``
     - patch, incremental route, repair, GDS, hand-off views and the whole sign-off: SIGNOFF PASS
     - +108.8 (SS, ``func``)
     - 0
     - +7.7 at FF, +30.3 at SS
     - not judged (incremental routing of 399 nets)
     - 0
     - 8,858, 56.8% utilization at the end; 139 cells added, 26 removed, none moved
     - Discard at the open's edge
   * - second ECO of the derivative, discard at the open's edge
     - ``2516abe``
     - patch, incremental route, repair, GDS, hand-off views and the whole sign-off: SIGNOFF PASS
     - +142.0 (SS, ``func``)
     - 0
     - +8.2 at FF, +32.1 at SS
     - not judged (incremental routing of 239 nets)
     - 0
     - 10,606.0, 57.4% utilization at the end; 98 cells added, 16 removed, none moved
     - Discard at the open's edge
