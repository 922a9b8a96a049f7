Integration notes
=================

This page is for you if you place ``tx_scoreboard`` in the NIC. The block is flat, with nine register-file macros
along its north edge and every port on its south and west edges. The figures below come from the final layout
(RTL of commit ``c052a19``, flow of ``5dd86bc``) as the release run of release 1.0 (commit ``fc7282f``) and
``make handoff`` judged it, and the run records in ``runs/`` name each run.

Views
-----

``make handoff`` writes every view from the routed layout into ``build/handoff``, and sign-off compares the committed
text views in ``handoff/`` with the ones just written. The run record Hand-off views of the final layout gives the
checks of each view.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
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
     - no, a copy of ``flow/pin_order.cfg``
   * - GDS, the macros as empty cells
     - ``tx_scoreboard.gds``
     - no

The kit has no layout for the register files, so the GDS holds each macro as an empty cell named
``fakeregfile_128x64``. You must replace that cell with the memory's own layout before the NIC's GDS is merged, and
run DRC and LVS on the merged result. The derived extraction rules hold one model, so the three SPEF files are equal.

The timing models carry the clock tree's insertion delay in their arcs and take the clock at the clock port. Their
setup and hold checks include the block's 5% on-chip variation, but their delay arcs do not, so your derates must
apply to the instance. Each model lies within 0.85 ps of the block's own timing at every compared port. The models
leave out the bounds on the register port's crossings and reset inputs, so they are tighter than the block there. No
model is written for scan shift, so time shift mode flat with ``tx_scoreboard_shift.sdc`` and the netlist and SPEF.

Placement and pins
------------------

The outline is 204.120 x 102.060 um, a 2:1 rectangle with its long edge south, and it never grows. ``flow/pin_order.cfg``
gives the order, layer and place of every pin. The south edge carries, from west to east, send, retransmit and window
update, where the transmit scheduler abuts, and then acknowledge, where the receive pipeline abuts. Signal pins on the
south edge are on M5 and those on the west edge on M4. The west edge carries the clocks and resets at its midpoint,
then scan and the register port below them. Nothing in the block lies above M7.

Supply
------

The supply pins are the ends of the M7 straps at the north and south edges, 0.544 um wide at a pitch of 2.56 um from
one strap of a net to the next. The first strap is VSS, 1.28 um from the core's west edge (2.36 um from the die's), and
each VDD strap lies half a pitch east of it, 79 VSS and 78 VDD straps in all. The ``straps`` line of the pin order file
gives these numbers. Your grid must land on these straps from M7 at the north and south edges, because the block has
no pin on M8 or M9. Each pin reaches 1.08 um into the block, and the abstract obstructs M7 over the rest of the
block, so your straps must end on the pins rather than cross the block. Every strap end must be fed, because sign-off
computed the block's drop with each pin as a source.

On the workload the block draws 48.2 mW at SS, of which the nine macros draw 40.0 mW (4.45 mW each, their timing
view's power, which is above the 2 mW a macro that the specification takes). Static drop at SS is 1.36% (8.57 mV) on
VDD, worst at ``u_state/u_tag0_lo``, and 1.04% on VSS, worst at ``u_state/u_base_lo``, against the 2% limit. Your own
grid's drop comes on top. The macro figure is an estimate, because the macros have only a typical view.

Clocks and resets
-----------------

``core_clk`` (800 MHz) and ``reg_clk`` (100 MHz) are asynchronous to each other, and both must run while a reset is
asserted. Each reset is asynchronous at its pin and must stay low for its minimum length (the plan, section Resets):
four cycles of ``core_clk`` for ``core_rst_n`` and four cycles of ``reg_clk`` for ``reg_rst_n``. If ``reg_req`` was
high during a register reset, software must lower it before it starts an access again. An access may start in the
first ``reg_clk`` cycle after ``reg_rst_n`` rises if ``reg_req`` was low during the reset.

The clock tree's mean insertion at the port registers of ``core_clk`` is 297 ps at SS and 179 ps at FF, and every port
register lies within 10.8 ps of that mean. The port budgets count from the mean, and ``-reference_pin`` in the
integration constraints names the port register nearest it. Your tree must deliver ``core_clk`` to the block's clock
pin so that this arrival lines up with the neighbours' port registers, within the budgets below.

Scan
----

Hold ``scan_en`` at 1 and run both clocks at 10 ns to shift. There are 16 chains: chains 0 to 14 on ``core_clk`` with
798 or 799 flops each and chain 15 on ``reg_clk`` with 89, 12,061 flops in all. Every scan flop has an inverted output,
so a chain returns its input complemented when its count of inversions is odd. The scan description gives each
chain's domain, ports, length and inversions, and a scan shift simulation of the final netlist agrees with it.
``scan_en`` also forces every clock gate open, so it must be held at 0 in functional use.

Timing at the ports
-------------------

The send and acknowledge ports take 500 ps and 600 ps outside the block, the retransmit and window-update ports
500 ps and 560 ps, each in both directions of the handshake. The register port has 5 ns each way on ``reg_clk``.
Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF, since the neighbours abut.

The table gives the hold slack at FF of each interface's worst port, from the block's sign-off under the budgets and
from a trial top routed on the abstract, in which a register of the neighbour (``DFFHQNx1_ASAP7_75t_R``, with a
``BUFx4_ASAP7_75t_R`` at each input) abuts every port, and whose clock buffer beside the block's clock pin also feeds
the neighbours' branch, balanced to the block's mean clock arrival (run record Timing in a trial top).

.. list-table::
   :header-rows: 1

   * - port
     - hold at FF, sign-off (ps)
     - hold at FF, routed trial top (ps)
   * - send (``send_valid``, ``send_data``)
     - +16.7
     - +78.0
   * - acknowledge (``ack_valid``, ``ack_data``)
     - +20.7
     - +80.6
   * - ``rtx_ready``
     - +24.6
     - +97.6
   * - ``wupd_ready``
     - +24.0
     - +94.7
   * - register port write data (``reg_wdata``)
     - +7.7
     - +63.1
   * - ``send_ready``
     - not listed
     - +30.4
   * - ``ack_ready``
     - not listed
     - +66.5
   * - retransmit (``rtx_valid``, ``rtx_data``)
     - not listed
     - +10.2
   * - window update (``wupd_valid``, ``wupd_data``)
     - not listed
     - +18.8
   * - register port outputs (``reg_ack``, ``reg_rdata``, ``reg_err``)
     - not listed
     - +50.5

The sign-off slacks hold after the 8 ps hold uncertainty, for a neighbour whose output changes no earlier than the
mean clock arrival (the budgets' minimum input delay of 0). A real neighbour adds its clock-to-output and driver, so
the inputs gain 55 to 73 ps in the top. The outputs lose margin there, because the budgets' minimum output delay of 0
leaves out your capture register's hold time (13 to 16 ps for ``DFFHQNx1`` at FF) and the derate between the block's
tree and your branch, and because abutting wires are lighter than the budgets' 4 fF. The thinnest port in the top is
``rtx_data`` at +10.2 ps. A capture register that needs more hold time, or a clock that reaches it later than the
block's mean arrival, takes that margin, so repair hold at the retransmit and window-update capture registers in your
top. Drive each clock pin from a buffer beside it: in a trial top whose buffer sat among the neighbours, the slow edge
into the block's tree made ``rtx_data`` miss hold by 7.0 ps. The paths inside the block keep their slack in the top.

Obligations of the neighbours
-----------------------------

The transmit scheduler must:

* start every session with an open record and send new packets of a connection with consecutive PSNs,
* discard a descriptor below a base that it has been given, and any word whose session number is not the connection's
  current one,
* not retransmit a PSN below a base that it has been given, nor a PSN s once it has sent s + 128, because the slot of
  s then holds the newer packet,
* not open one connection eight times while a word of it is on offer and not taken,
* recover a lost retransmission with its own timer, since the block declares a packet lost at most once a session.

The receive pipeline must keep every cumulative PSN within 128 below the base it last caused, and must pass no
acknowledgment of a connection's earlier session once the open record of its new session has been sent.

A vector of n losses can join the scanner without stalling ``ack_ready`` while its backlog is 8 - n or less (the plan,
section Credits). Beyond that envelope ``ack_ready`` falls for a cycle, which the receive pipeline must accept.

Eight-path derivative
---------------------

The eight-path derivative (the plan, section Eight-path derivative) has the same ports, words, registers and timing
budgets, with path tags 0 to 7 and ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_7``, in a larger outline with twelve
macros. ``make handoff-8path`` writes its own views, committed under ``handoff/8path/``. The integration notes of the
eight-path derivative give its straps, power, clocking, scan and port margins, and what differs from this block.

After the ECO of the open's discard
-----------------------------------

The released block's ECO, ``tx_scoreboard_eco1``, makes an open discard a descriptor or window update of its
connection that would move onto its port at the open's own edge, as the interface states (the plan, section Discard
at the open's edge). Take its views from ``handoff/eco1`` in place of ``handoff/``. Ports, words, registers, cycles,
budgets, the outline, the pins, the supply pins and the strap pitch are those of release 1.0, and its LEF abstract
equals release 1.0's but for its title line. What changed in the layout (run record Discard at the open's edge):

.. list-table::
   :header-rows: 1

   * - item
     - after the ECO
   * - cells
     - 105 added from the patch, 16 input buffers and 18 repair buffers, 26 removed; no standing cell moved; 399
       nets routed again
   * - inputs
     - ``send_data[0..9]``, ``send_data[36..39]``, ``rtx_ready`` and ``scan_en`` each have a buffer beside the pin
   * - clock and scan
     - unchanged: no flop was added or moved

In sign-off the ECO's worst setup at SS in ``func`` is +108.8 ps (release 1.0: +108.9) and its worst hold at FF
+7.7 ps (+7.7), on the same register-port path. Its port registers lie within 10.9 ps of the mean insertion of
297.1 ps, and the timing models lie within 0.87 ps of the block at every port. The trial top was not run on these
views.

Open items
----------

* The trial top in layout has no clock tree of its own and was not repaired for hold, its neighbours' rails join no
  grid, and its DRC is the router's own (run records Trial top in layout on the abstract and Timing in a trial top).
* The GDS holds empty macro cells, and DRC and LVS of the block ran with the macros as black boxes.
* The hold margin at FF is thin at the register port (+7.7 ps) under the budgets, and at ``rtx_data`` (+10.2 ps) in
  the routed trial top.
* The models have no derate on their delay arcs, so your constraints must apply it.
