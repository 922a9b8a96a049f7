Hand-off views of the final layout
==================================

``make handoff`` wrote every hand-off view from ``build/flow`` after ``make flow-final`` at commit 2b2bc84 rebuilt the
final layout. That layout is byte for byte the one that the clean-clone sign-off of 200e890 judged (its DEF, netlist
and SPEF are equal), since the rebuild changed only comments in the pin order file and the power grid script. The
views took 93 s on four threads, and every check below passed. ``signoff run --only rebuilt`` then found all seven
committed views equal to the built ones.

Abstract
--------

The place-and-route tool's own abstract closes each routing layer over the whole die, its pins included, and adds the
threshold-voltage implant layers as obstructions, so a router at the top finds no access to the pins. The abstract is
therefore written from the database by ``flow/handoff_lef.tcl``. Each layer from M1 to M7 is closed except for a
window in front of each pin, two pitches wide on each side, so that a neighbour's wire lands on the pin along its own
track. The check compares the abstract with the final DEF and the pin order file::

    PASS outline: 204.120 x 102.060 um, as the DEF's die
    PASS pins: 435 signal pins equal to the DEF's, each on its edge, layer and place in the pin order file
    PASS layers: obstructions on M1 M2 M3 M4 M5 M6 M7, the layers the DEF wires, none over a pin, nothing above M7
    PASS straps: pins at both ends of 79 VSS and 78 VDD straps, 0.544 um wide, on the pitch and offset of the straps line

The first run of this check failed on the straps. The pin order file named the first M7 strap VDD, while the grid
generator starts each pair of straps with ground, so the layout has VSS 1.28 um from the core's west edge and VDD half
a pitch east of it. The file's comment and the check now state the layout's order, and the layout is unchanged. The
bad case ``handoff_lef_moved_pin`` moves ``send_valid`` 1.152 um west, and the check refuses it::

    FAIL pins: 2 faults: send_valid differs from the DEF: M5 at 2.880 0.000 2.904 0.084; send_valid lies at 2.892 um, not 4.032

Timing models
-------------

Each corner is written in a session of its own from the final database, with parasitics extracted there and written
as that corner's SPEF, and with the functional constraints less the ``set_driving_cell`` line. With several corners
loaded, the fast model would take the slow corner's clock arrivals. The derived extraction rules hold one model, so
the three SPEF files are equal, as in sign-off's own extraction. The register files have only a typical view, which
serves every corner.

The comparison times the ports in two sessions for each corner, once on the block with its parasitics and once on the
model inside a top of the same ports. Both take the clock at the clock port, no uncertainty, input and output delays
of 0, ideal input slews, a 4 fF load and the block's derates. Setup and hold are the time before and after the clock
edge at ``core_clk`` that an input needs, and late and early are the clock-to-output range. Each row gives the worst
port of its group and the largest difference of any one port.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - figure
     - block (ps)
     - model (ps)
     - largest difference (ps)
   * - SS
     - ``send_valid``, ``send_data``
     - setup, hold
     - -1.8, 211.3
     - -1.8, 211.3
     - 0.00
   * - SS
     - ``ack_valid``, ``ack_data``
     - setup, hold
     - 45.3, 191.2
     - 45.3, 191.2
     - 0.00
   * - SS
     - ``send_ready``
     - late, early
     - 846.2, 464.2
     - 846.5, 464.0
     - 0.26
   * - SS
     - ``ack_ready``
     - late, early
     - 724.2, 549.0
     - 724.8, 548.5
     - 0.62
   * - SS
     - ``rtx_valid``, ``rtx_data``
     - late, early
     - 590.5, 412.5
     - 590.8, 412.3
     - 0.53
   * - SS
     - ``wupd_valid``, ``wupd_data``
     - late, early
     - 626.0, 446.8
     - 626.1, 446.6
     - 0.61
   * - TT
     - ``send_valid``, ``send_data``
     - setup, hold
     - -20.7, 163.3
     - -20.7, 163.3
     - 0.00
   * - TT
     - ``ack_valid``, ``ack_data``
     - setup, hold
     - 8.5, 154.0
     - 8.5, 154.0
     - 0.01
   * - TT
     - ``send_ready``
     - late, early
     - 592.3, 333.5
     - 593.0, 333.4
     - 0.62
   * - TT
     - ``ack_ready``
     - late, early
     - 503.6, 382.6
     - 504.5, 382.3
     - 0.85
   * - TT
     - ``rtx_valid``, ``rtx_data``
     - late, early
     - 409.1, 296.1
     - 409.2, 295.8
     - 0.41
   * - TT
     - ``wupd_valid``, ``wupd_data``
     - late, early
     - 430.1, 318.4
     - 430.1, 318.2
     - 0.42
   * - FF
     - ``send_valid``, ``send_data``
     - setup, hold
     - -29.2, 137.2
     - -29.2, 137.2
     - 0.00
   * - FF
     - ``ack_valid``, ``ack_data``
     - setup, hold
     - -13.9, 135.2
     - -13.9, 135.2
     - 0.01
   * - FF
     - ``send_ready``
     - late, early
     - 448.3, 258.4
     - 448.4, 258.2
     - 0.16
   * - FF
     - ``ack_ready``
     - late, early
     - 381.3, 288.4
     - 381.4, 288.1
     - 0.25
   * - FF
     - ``rtx_valid``, ``rtx_data``
     - late, early
     - 307.8, 229.7
     - 307.9, 229.5
     - 0.28
   * - FF
     - ``wupd_valid``, ``wupd_data``
     - late, early
     - 321.0, 244.1
     - 321.1, 244.0
     - 0.28

The first version of the comparison matched ports to their groups with patterns such as ``send_data[*]``, in which
the brackets form a character class, so it compared only the single-bit ports of each group and skipped every bus
bit. Commit ``2218d04`` names each group's ports without their bit index and fails a port that falls in no group. The
table above comes from the corrected comparison on the same layout (``make handoff-model-compare`` at ``a33544c``),
which compares all 312 ports. The bus bits moved the worst figures of four groups, and no difference grew past the
single-bit ports' 0.85 ps.

A model may differ from the block by 2 ps at any port, and the largest difference is 0.85 ps. The model keeps each
path as a table over input slew and load, and the 4 fF load of the budget falls between its points at 1.44 and
11.52 fF, where the linear lookup misses the slightly curved delay by under 1 ps. The 2 ps leave room for that and are
a quarter of the hold uncertainty. The checks of the model hold the block's 5% derates, while its delay arcs hold
none, so the design that instantiates the model must derate it as sign-off asks (without derates on the model, its
clock-to-output came out exactly 5% early on the late side and late on the early side). The bad case
``handoff_model_swapped_corner`` offers the FF model's figures as the SS model's, and the comparison refuses them by
up to 74 ps.

The model writer leaves out exceptions with ``-to`` or ``-through``. Those are the bounds on the synchronizer inputs
and the held register-port words, so the model is tighter than the block there. The compared ports have no exception.

Scan chains
-----------

The description has 16 chains and 12,061 flops: chains 0 to 14 on ``core_clk`` with 798 or 799 flops and chain 15 on
``reg_clk`` with 89. The check holds each chain's domain, ports, length and sense to a scan shift simulation of the
same netlist, which passed on all 16 chains::

    scan description: PASS: 16 chains agree with the shift simulation in domain, ports, length and sense

The bad case ``handoff_scan_length`` gives chain 3 a length of 100 and is refused.

Other views
-----------

``build/handoff`` also holds the final netlist with its scan chains (13 MB), the SPEF of each corner, the pin order
file with its ``straps`` line and the GDS (93 MB). These are not committed. The register files have no layout in the
kit, so the GDS holds each of the nine as an empty cell named ``fakeregfile_128x64``, a black box for the memory's own
layout.

Not run
-------

No top was built on the abstract and the models, so the abstract was read back only by the check above. No model is
written for scan shift mode, which integration times flat with the shift constraints.
