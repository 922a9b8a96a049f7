Integration notes for the eight-path derivative
===============================================

This page is for you if you place the eight-path derivative of ``tx_scoreboard`` in the NIC. The derivative is the
released block built with eight paths per connection (the plan, section Eight-path derivative). It is flat, with
twelve register-file macros along its north edge and every port on its south and west edges. It has the released
block's module name, ports, words, clocks, modes and timing budgets, so the integration notes of the four-path block
hold for it except where this page says otherwise.

The figures below come from the derivative's final layout of commit ``1eb9524``, which repairs setup to 130 ps and
hold to 6 ps on the floorplan of ``d32550a``. Its hand-off views were written and checked by ``make handoff-8path`` at
commit ``636322f``. The port margins, clock insertion, power and static drop come from the sign-off run at commit
``1eb9524`` (``make signoff-8path``, run record Whole sign-off of the eight-path derivative). The run record Hand-off
views of the eight-path derivative gives the checks and the commands. The release run of commit ``ffb7a5b``
(release 1.1) rebuilt the same layout and views from a fresh clone and signed the derivative off with the release
bars (run record Release 1.1).

Views
-----

``make handoff-8path`` writes every view from the routed layout in ``build/8path/flow`` into ``build/8path/handoff``,
and sign-off compares the committed text views in ``handoff/8path/`` with the ones just written. The files have the
released block's names, since the cell and its libraries are named ``tx_scoreboard`` in both designs, so you must read
the views of one design only.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed under ``handoff/8path/``
   * - abstract with the M7 supply pins
     - ``tx_scoreboard.lef``
     - yes
   * - timing models of the functional mode at SS, TT and FF
     - ``tx_scoreboard_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - yes
   * - constraints of each mode for timing the block in place
     - ``tx_scoreboard_func.sdc``, ``tx_scoreboard_shift.sdc``
     - yes
   * - scan description
     - ``tx_scoreboard_scan.txt``
     - yes
   * - gate netlist with the scan chains
     - ``tx_scoreboard.v``
     - no
   * - parasitics of each corner
     - ``spef/SS.spef``, ``TT.spef``, ``FF.spef``
     - no
   * - pin order file with the ``straps`` line
     - ``pin_order.cfg``
     - no, a copy of ``flow/pin_order_8path.cfg``
   * - GDS, the macros as empty cells
     - ``tx_scoreboard.gds``
     - no

Each timing model was written in a session of its own, with only that corner's libraries loaded, from the functional
constraints without their ``set_driving_cell`` line. Each lies within 0.84 ps of the block's own timing at every
compared send, acknowledge, ready, retransmit and window-update port. As for the four-path block, the models carry
the clock tree's insertion delay in their arcs, their checks include the 5% on-chip variation and their delay arcs do
not, and they leave out the bounds on the register port's crossings and reset inputs. No model is written for scan
shift, so time shift mode flat with ``tx_scoreboard_shift.sdc``, the netlist and the SPEF.

The GDS holds each of the twelve macros as an empty cell named ``fakeregfile_128x64``. You must replace that cell with
the memory's own layout before the NIC's GDS is merged, and run DRC and LVS on the merged result.

Placement and pins
------------------

The outline is 224.640 x 112.320 um, a 2:1 rectangle with its long edge south, and it never grows. The core is
222.480 x 110.160 um, 1.08 um inside the die on every side. ``flow/pin_order_8path.cfg`` gives the order, layer and
place of every pin.

The 314 south pins are on M5 at exactly the released block's positions and in its order, from 4.032 um to 191.808 um
from the die's west edge, so the transmit scheduler and the receive pipeline abut both designs alike. The east
32.8 um of the south edge carry no pin. The 121 west pins are on M4 in the released block's order, but they are
placed from the edge's midpoint, so they sit 5.136 um higher than in the four-path block, from 20.448 um to
56.160 um above the die's south edge. Nothing in the block lies above M7.

Supply
------

The supply pins are the ends of the M7 straps at the north and south edges, each 0.544 um wide and 1.08 um deep, the
depth of the core margin. The straps repeat at a pitch of 2.56 um from one strap of a net to the next. The first VSS
strap is centred 1.28 um from the core's west edge (2.360 um from the die's) and the last at 222.520 um, and each VDD
strap lies half a pitch east of its VSS strap, from 3.640 um to 221.240 um. That gives 87 VSS and 86 VDD straps, 346
supply pin shapes in all. The ``straps`` line of the pin order file holds the width, pitch and offset.

The grid under the straps is the released block's: M1 and M2 rails, M5 straps 0.216 um wide at a pitch of 4.608 um,
M6 straps 0.288 um wide at a pitch of 5.376 um, and three pairs of 0.504 um M5 straps over each macro. Your grid must
land on the M7 straps at the north and south edges, because the block has no pin on M8 or M9. Each pin reaches
1.08 um into the block, and the abstract obstructs M7 over the rest of the block, so your straps must end on the pins
rather than cross the block. Every strap end must be fed, because sign-off computed the block's drop with each pin as
a source.

On the testbench's ``workload`` run (6,272 ns at 800 MHz) the block draws 62.85 mW at SS, which is 99.8 mA through
each rail at 0.63 V. The twelve macros draw 53.32 mW of it, 4.43 to 4.46 mW each, which is their timing view's power
and above the 2 mW a macro that the specification takes. The standard cells draw 9.53 mW, of which the clock tree
takes 2.27 mW and leakage 2.11 mW. The ``power`` and ``ir`` checks of the sign-off run at commit ``1eb9524`` give
these figures, with each strap end as an ideal source:

.. list-table::
   :header-rows: 1

   * - rail
     - current at SS
     - static drop at SS
     - worst at
     - left of the 2% limit
   * - VDD
     - 99.8 mA
     - 1.32% (8.31 mV)
     - ``u_state/u_tag0_lo``, at (5.3, 94.6) um
     - 0.68% (4.3 mV)
   * - VSS
     - 99.8 mA
     - 1.03% (6.48 mV)
     - ``u_state/u_acked_lo``, at (79.4, 94.2) um
     - 0.97% (6.1 mV)

The drops of the levels add, so your grid must keep its own drop at the strap ends within what the table leaves of
the 2% limit. The macros have only a typical view, so their power and both drops are estimates. The activity comes
from a run without cell delays, so glitch power is left out.

Clocks and resets
-----------------

The clocks, resets and their minimum lengths are those of the four-path block. ``core_clk`` (800 MHz) and ``reg_clk``
(100 MHz) are asynchronous to each other, and both must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean insertion of ``core_clk`` at its 458 port registers
     - 346.1 ps
     - 260.5 ps
     - 211.8 ps
   * - farthest ``core_clk`` port register from that mean
     - 20.6 ps
     - 16.4 ps
     - 13.8 ps
   * - mean insertion of ``reg_clk`` at its 85 port registers
     - 84.7 ps
     - 61.0 ps
     - 48.4 ps
   * - farthest ``reg_clk`` port register from that mean
     - 2.6 ps
     - 2.0 ps
     - 1.8 ps

These come from the ``clocks`` check of the sign-off run at commit ``1eb9524``, which also gives 39.8 ps of clock
skew and a clock-pin slew of at most 26.3 ps at TT. The farthest port register is ``u_send/open_valid[7]`` at every
corner, early by the amounts above. The insertion of ``core_clk`` is about 49 ps longer at SS than in the four-path
block, so your tree must start the derivative's clock earlier than the released block's by that much to line its
port registers up with the neighbours'. The port budgets count from the mean, and
``-reference_pin`` in the integration constraints of ``636322f`` names a register near it in the layout of
``1eb9524`` (``u_scan/g_stored[0].tag1[44]$_DFF_P_/CLK`` for ``core_clk`` and ``u_reg/reg_rdata[18]$_SDFFE_PP0P_/CLK``
for ``reg_clk``).

Scan
----

Hold ``scan_en`` at 1 and run both clocks at 10 ns to shift. There are 16 chains, 13,790 flops in all:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
   * - 0, 2, 5, 7, 10 and 12
     - ``core_clk``
     - 914
   * - 1, 3, 4, 6, 8, 9, 11, 13 and 14
     - ``core_clk``
     - 913
   * - 15
     - ``reg_clk``
     - 89

A chain returns its input complemented when its count of inversions in the scan description is odd, which holds for
the nine chains of 913 flops and for chain 15. A shift pattern therefore needs up to 914 cycles of ``core_clk`` to pass, against 799 in the
four-path block. The scan description was checked against a scan shift simulation of the final netlist, which passed on
all 16 chains. ``scan_en`` also forces every clock gate open, so it must be held at 0 in functional use.

Registers
---------

The register map is that of the four-path block (the interface, section Register port), with the loss distances of all
eight paths:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
   * - 0x0020
     - ``LOSS_DISTANCE_0``
     - 7:0
     - 8
   * - 0x0024
     - ``LOSS_DISTANCE_1``
     - 7:0
     - 8
   * - 0x0028
     - ``LOSS_DISTANCE_2``
     - 7:0
     - 8
   * - 0x002C
     - ``LOSS_DISTANCE_3``
     - 7:0
     - 8
   * - 0x0030
     - ``LOSS_DISTANCE_4``
     - 7:0
     - 8
   * - 0x0034
     - ``LOSS_DISTANCE_5``
     - 7:0
     - 8
   * - 0x0038
     - ``LOSS_DISTANCE_6``
     - 7:0
     - 8
   * - 0x003C
     - ``LOSS_DISTANCE_7``
     - 7:0
     - 8

In the four-path block 0x0030 to 0x003C are unmapped, so an access there sets ``reg_err``. Every path tag 0 to 7 is
legal, and no send record is malformed by its path tag.

Timing at the ports
-------------------

The budgets are those of the four-path block: 500 ps outside the block on send, 600 ps on acknowledge, 500 ps on
retransmit and 560 ps on window update, each in both directions of the handshake, and 5 ns each way on the register
port. In shift mode every port has 4 ns outside. Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF.

The table gives the worst slack of each interface after the setup and hold uncertainty, in ps. Each is the worst of
the paths that start at an input of the interface or end at an output of it, as the ``slack`` check of the sign-off
run at commit ``1eb9524`` lists each endpoint's worst path. Hold slack came out the same in both modes, which take a
minimum delay of 0 outside the block on the same clock arrivals.

.. list-table::
   :header-rows: 1

   * - interface
     - setup SS, ``func``
     - setup FF, ``func``
     - setup SS, ``shift``
     - setup FF, ``shift``
     - hold SS
     - hold FF
   * - send inputs (``send_valid``, ``send_data``)
     - +374.0
     - +546.3
     - +5624.0
     - +5796.3
     - +53.0
     - +15.8
   * - ``send_ready``
     - +237.4
     - +474.8
     - +5487.4
     - +5724.8
     - +166.0
     - +79.5
   * - acknowledge inputs (``ack_valid``, ``ack_data``)
     - +285.4
     - +446.9
     - +5635.4
     - +5796.9
     - +72.4
     - +23.6
   * - ``ack_ready``
     - +263.3
     - +442.8
     - +5613.3
     - +5792.8
     - +246.3
     - +107.7
   * - retransmit outputs (``rtx_valid``, ``rtx_data``)
     - +488.6
     - +609.7
     - +5738.6
     - +5859.7
     - +132.6
     - +62.2
   * - ``rtx_ready``
     - +222.3
     - +418.0
     - +5432.3
     - +5668.0
     - +66.4
     - +24.2
   * - window-update outputs (``wupd_valid``, ``wupd_data``)
     - +403.7
     - +536.2
     - +5713.7
     - +5846.2
     - +132.0
     - +60.9
   * - ``wupd_ready``
     - +163.0
     - +381.3
     - +5473.0
     - +5691.3
     - +68.3
     - +30.8
   * - register port inputs (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - +4325.1
     - +4664.2
     - +5325.1
     - +5664.2
     - +40.8
     - +11.8
   * - register port outputs (``reg_ack``, ``reg_err``, ``reg_rdata``)
     - +4696.3
     - +4847.2
     - +5696.3
     - +5847.2
     - +146.7
     - +66.5
   * - ``scan_in``
     - +429.4
     - +580.3
     - +5679.4
     - +5830.3
     - +50.2
     - +14.9
   * - ``scan_out``
     - +478.4
     - +605.5
     - +5728.4
     - +5855.5
     - +128.1
     - +55.5

The thinnest hold at a port is +11.8 ps at FF, from ``reg_wdata[26]`` to ``u_reg/xwdata[26]$_DFFE_PP_/D``, and on
``core_clk`` +15.8 ps from ``send_data[7]`` to ``u_send/record[7]$_DFF_P_/D``. The worst hold path of the whole
block at FF is the same in both modes, +8.6 ps from ``u_align/a2_acked[126]$_DFF_P_/QN`` to the scan input of
``u_align/a2_acked[111]$_DFF_P_``, a scan path inside the acknowledge aligner that no port reaches.

In a trial top routed on the abstract, with a register of the neighbour abutting every port
(``DFFHQNx1_ASAP7_75t_R``, with a ``BUFx4_ASAP7_75t_R`` at each input) and a clock buffer beside the block's clock
pin that also feeds the neighbours' branch, balanced to the block's mean clock arrival, the inputs gain 53 to 80 ps at
FF over the table (register port +65.1 ps, send +75.6 ps) because a real neighbour adds its clock-to-output and driver
(run record Timing in a trial top). The ``core_clk`` outputs lose 55 to 71 ps against the table, because the budgets'
minimum output delay of 0 leaves out your capture register's hold time (13 to 16 ps at FF) and the derate between the
block's tree and your branch, and because abutting wires are lighter than the budgets' 4 fF. In that top the
retransmit outputs keep +3.7 ps, the window-update outputs +5.9 ps, ``send_ready`` +8.1 ps, ``ack_ready`` +49.1 ps
and the register port's outputs +37.3 ps at FF. A capture register that needs more hold time, or a clock that reaches
it later than the block's mean arrival, takes that margin, so repair hold at the capture registers of these outputs in
your top, and drive each clock pin from a buffer beside it. The paths inside the block keep their slack in the top,
and setup keeps at least +450 ps at SS at every port.

The timing model is up to 4.6 ps optimistic on the hold of ``send_data[10]`` and ``send_data[13]`` in that top. The
first cell of each sits behind 10 ps of wire, which the model reduces to a pin capacitance. Their hold slack there is
+75 ps at FF, but if your top leaves them a thin margin, time those ports flat.

What differs from the four-path block
-------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - four-path block
     - eight-path derivative
   * - paths per connection, legal path tags
     - 4, tags 0 to 3
     - 8, tags 0 to 7
   * - loss-distance registers
     - ``LOSS_DISTANCE_0`` to ``_3``, 0x0020 to 0x002C
     - ``LOSS_DISTANCE_0`` to ``_7``, 0x0020 to 0x003C
   * - macros
     - 9
     - 12
   * - outline
     - 204.120 x 102.060 um
     - 224.640 x 112.320 um
   * - west pins, from the die's south edge
     - 15.312 to 51.024 um
     - 20.448 to 56.160 um
   * - M7 straps, VSS and VDD
     - 79 and 78
     - 87 and 86
   * - scan flops, longest chain
     - 12,061, 799
     - 13,790, 914
   * - mean insertion of ``core_clk`` at the port registers, SS
     - 297 ps
     - 346.1 ps
   * - hand-off views
     - ``handoff/``, ``make handoff``
     - ``handoff/8path/``, ``make handoff-8path``

The four-path figures are those of release 1.0 (commit ``fc7282f``), and the derivative's are those of the layout of
``1eb9524``. The south pins, the straps' pitch and offset, the ports, words and
budgets, and the neighbours' obligations are the same. The backlog rule of the plan (section Credits) is the same
too, but one acknowledgment can now declare losses on eight paths, a vector of 8, which joins the scanner without
stalling ``ack_ready`` only at an empty backlog.

After the first ECO
-------------------

The first ECO adds the event counter ``ACK_DUPLICATE`` at 0x0138 (the plan, section First ECO of the eight-path
derivative, and the Interface of the transmit scoreboard). Take its views from ``handoff/8path_eco1`` in place of
``handoff/8path``. Ports, words, cycles, budgets, the outline, the pins, the supply pins and the strap pitch are those
of the derivative, and its LEF abstract equals release 1.1's in outline, signal pins, supply pins and obstructions.
What changed in the layout, from release 1.2 (commit ``3408a8d``, run records First ECO of the eight-path derivative
and Release 1.2):

.. list-table::
   :header-rows: 1

   * - item
     - after the ECO
   * - cells
     - 616 added from the patch (34 of them scan flops), 3 input buffers and 88 repair buffers, 326 removed; no standing
       cell moved; 2,578 nets routed again
   * - inputs
     - ``send_data[10]``, ``send_data[13]`` and ``scan_en`` each have a buffer beside the pin, where their first cell
       stood 97 to 29 um inside
   * - clock
     - the 34 new flops hang on four leaves of the ``core_clk`` trunk; no clock buffer was added or moved
   * - scan
     - chains 2, 3 and 5 hold 938, 922 and 915 flops, so a shift needs up to 938 cycles of ``core_clk``; chains 3 and
       5 changed their inversion (see ``tx_scoreboard_scan.txt``)

In the routed trial top the ECO's views give these hold margins at FF, against the derivative's: ``rtx_data`` +3.6 ps
(+3.7), ``wupd_data`` +5.6 ps (+5.9) and ``send_ready`` +8.1 ps (+8.1). In sign-off the block's own worst hold at FF is +8.3 ps (+8.6), on the same
scan path inside the aligner, and its worst setup at SS in ``func`` is +142.0 ps (+153.5). The advice above stands: drive the clock pin from
a buffer beside it and repair hold at your retransmit, window-update and ``send_ready`` capture registers. The model
now lies within 0.5 ps of flat timing at every port, ``send_data`` included, where the derivative's was up to 4.6 ps
optimistic.

After the second ECO
--------------------

The second ECO, ``tx_scoreboard_8path_eco2``, made on the layout of the first, makes an open discard a descriptor or
window update of its connection that would move onto its port at the open's own edge, as the interface states (the
plan, section Discard at the open's edge). Take its views from ``handoff/8path_eco2`` in place of
``handoff/8path_eco1``. Ports, words, registers, cycles, budgets, the outline, the pins and the supply pins are those
of the first ECO, and its LEF abstract equals the first ECO's but for its title line. What changed in the layout (run
record Discard at the open's edge):

.. list-table::
   :header-rows: 1

   * - item
     - after the second ECO
   * - cells
     - 85 added from the patch and 13 input buffers, 16 removed; no standing cell moved; 239 nets routed again
   * - inputs
     - ``send_data[0..9]`` and ``send_data[37..39]`` each have a buffer beside the pin, besides those of the first ECO
   * - clock and scan
     - unchanged: no flop was added or moved, and the chains are those of the first ECO

In sign-off the second ECO's worst setup at SS in ``func`` is +142.0 ps (first ECO: +142.0) and its worst hold at FF
+8.2 ps (+8.3), on the same scan path inside the aligner. Its port registers lie within 20.3 ps of the mean insertion
of 346.5 ps, and the timing models lie within 0.84 ps of the block at every port. The trial top was not run on these
views.

Open items
----------

* The trial top in layout has no clock tree of its own and was not repaired for hold, its neighbours' rails join no
  grid, and its DRC is the router's own (run records Trial top in layout on the abstract and Timing in a trial top).
* The model of release 1.1 is up to 4.6 ps optimistic on the hold of ``send_data[10]`` and ``send_data[13]``, past
  the 2 ps that the trial top's comparison allows. The first ECO's model is not.
* The hold margins at FF of the retransmit (+3.7 ps), window-update (+5.9 ps) and ``send_ready`` (+8.1 ps) outputs
  are thin in the routed trial top.
* The GDS holds empty macro cells, and DRC and LVS of the block ran with the macros as black boxes.
* The hold margins at FF are thin at the register port (+11.8 ps) and at ``scan_in`` (+14.9 ps).
* The models have no derate on their delay arcs, so your constraints must apply it.
