Routing margin at the macro pins of the eight-path derivative
=============================================================

The derivative routed with no violation at commit ``c738755``. Keeping the scan enable buffers from timing repair
moved the placement a little, and the same floorplan then left 37 router violations. A layout that closes at one
placement and not at its neighbour is not closed, so the cause was found, fixed in the floorplan, and the fix was
routed at four placements.

What the 37 were
----------------

The placement is rebuilt by the routing margin's bad case (``make route-margin-bad-8path``: the enable tree kept,
the first pass's repair margins of 80 ps setup and 5 ps hold, no M5 strips), and gives the same 37 violations.
Fourteen lie at four macro pins, three of ``u_tag0_hi`` and one of ``u_lost_hi``, each a short to a macro supply
stripe with end-of-line and spacing faults to the macro's M4 obstruction::

    Short                 | net:_0724_ net:VDD                              | 215.1120 85.7280 M4
    Lef58SpacingEndOfLine | net:_0724_ inst:u_state/u_tag0_hi/u_macro       | 215.1480 85.6880 M4
    Short                 | net:u_state/_0093_ net:VSS                      | 215.1120 103.0550 M4
    Short                 | net:_0260_ net:VDD                              | 157.6440 83.4240 M4

The other 23 lie in one spot of the scanner, 196 um east and 22 um north, between ``u_scan`` nets. With the strips
the same placement routes with none there either.

.. list-table::
   :header-rows: 1

   * - layer and rule
     - count
   * - M4 short, spacing and end-of-line at the macro pins
     - 14
   * - M2 end-of-line, spacing and short, in the scanner
     - 10
   * - M3 spacing and end-of-line, in the scanner
     - 5
   * - M4, M5, M6 and V5, in the scanner
     - 8

Cause
-----

A pin of ``fakeregfile_128x64`` is a 24 by 24 nm M4 square at the macro's edge, one every 0.144 um. The macro's M4
supply stripes begin 48 nm inside the edge, and its M4 obstruction 100 nm inside. The M5 tracks have a 48 nm pitch,
and the floorplan centres each pin column between two of them, so one track runs 12 nm outside the edge and one
12 nm inside the pin's inner side. The via from M4 to M5 has an M4 enclosure of 23 nm each side. On the outer track
it stays on the pin; on the inner track it ends 59 nm inside the edge, 11 nm past the start of the supply stripes.
Where the channel beside a pin column was busy, the router took the inner track, and every fault at the pins was
such a via. The router's own count showed the same effect on clean runs: hundreds of M4 spacing faults at the pins
in its first rounds, cleared only by its last ones.

Fix
---

The floorplan puts an M5 obstruction over each macro from the pins' inner side (24 nm) to the start of the M4
obstruction (100 nm), mirrored for the macros placed MY (``pin_column_keepout`` in the derivative's settings). Each
pin is then reached from the outer M5 track alone, whose via lies on the pin. The strips take two M5 tracks of the
174 over each macro. The released block routes clean without them and keeps its layout.

The M5 strips moved the routability-driven placement, and with it the worst setup path at SS in ``func`` from
+127.2 to +104.2 ps (a 32-bit event counter in ``u_bank`` whose launching flop moved to a later clock leaf) and hold
at FF from +8.4 to +7.7 ps. Both paths lay between the repair margins and the first pass's slack, where no repair
looked. The derivative now repairs setup to 130 ps and hold to 6 ps (commit ``1eb9524``), and the routed layout
gives +153.5 ps and +8.6 ps at sign-off (``signoff run --only slack,electrical,routing``, all passed).

Placements routed
-----------------

``make route-margin-8path`` routes the flow's placement and three more, each from its own floorplan in its own build
folder, and needs zero violations at each. ``make route-margin-bad-8path`` routes the 37-violation placement without
the strips and must leave violations. Counts are the router's after each of its rounds, from the flow's route logs at
commit ``1eb9524`` (flow) and at the commit of this record (cases).

.. list-table::
   :header-rows: 1

   * - placement
     - why it differs
     - router rounds
     - violations left
   * - flow
     - the signed-off placement, repair margins 130 and 6 ps
     - 6,750, 1,950, 706, 310, 135, 0
     - 0
   * - ``first_margins``
     - the placement that gave 37: enable tree kept, repair margins 80 and 5 ps
     - 6,664, 1,558, 603, 183, 107, 3, 0
     - 0
   * - ``enable_kept``
     - enable tree kept from repair, current margins
     - 6,730, 1,833, 650, 284, 167, 0
     - 0
   * - ``hold_10ps``
     - hold repaired to 10 ps, which adds delay cells at the macro inputs as a later hold ECO would
     - 6,916, 1,827, 663, 279, 157, 0
     - 0
   * - ``no_keepout`` (bad case)
     - the placement that gave 37, without the strips
     - 8,324, 3,051, 1,775, 1,417, 1,055, 784, 44, 17
     - 37

The flow's placement is the same one at each run: its routed DEF had the same SHA-256 in the flow and in the case
build.

Open
----

The 23 violations in the scanner were not at a macro and went away with the strips at the same placement, so
their own margin is not shown apart from the pins'. No placement was found that leaves them open with the strips
in place.
