Transmit multipath scoreboard
=============================

``tx_scoreboard`` is one slice of the NIC's transmit scoreboard. It records every packet that the transmit scheduler
sends, merges the receiver's cumulative and selective acknowledgments into the state of each connection, keeps the
highest acknowledged PSN on each path, and asks the scheduler to retransmit a packet once its own path has been
acknowledged a programmable distance beyond it. It tells the scheduler when a connection's window has moved. A slice
tracks 128 connections, each with a window of up to 128 packets, and takes one send record and one acknowledgment in
every cycle of ``core_clk`` at 800 MHz.

The ports, words and registers are in the interface description. This page gives the rules behind them, then the
pipeline, memories, clocks, floorplan and budgets that implement them.

Connections and windows
-----------------------

A connection number has ten bits. Bits 9:7 name the slice and must equal the ``SLICE`` register. Bits 6:0 name the row
that holds the connection's state in this slice.

A connection is open or closed. After a core reset every connection is closed. An open record opens it and starts a
new session. Each connection has a 3-bit session number, 0 after reset, which every accepted open record increments
modulo 8. Descriptors and window updates carry it, so that the scheduler can discard a word of an earlier session.

A connection's window runs from its base PSN B to its next PSN N, the PSN that its next new packet will carry. The
packets from B to N - 1 are in flight, at most 128 of them. PSNs are 24 bits wide and wrap at 2^24, so every
comparison below is made modulo 2^24, as a distance from B. A packet's slot is the low seven bits of its PSN, and a slot
names one packet of the window at a time.

For each packet in the window the block keeps its path tag, an acknowledged bit and a lost bit. For each path p it keeps
the highest acknowledged PSN M(p), which is either valid and inside the window or invalid.

Order of requests
-----------------

The block behaves as if it handled one request at a time, in the order in which the requests were accepted at the
ports. Requests of one edge are taken send record first, then acknowledgment. Two timing rules add to this:

* The in-flight count that a send record is checked against includes the base moves of acknowledgments accepted five or
  more edges before the record. This only affects ``OVER_LIMIT`` and ``OVERFLOW``.
* When an open record is accepted, the descriptors and window updates of the connection's earlier sessions that are not
  yet on offer are discarded. A word on offer stays until it is taken. The counters still count what those
  acknowledgments did, since they were handled before the open.

Send records
------------

A send record is checked in this order. The first rule that applies decides it.

.. list-table::
   :header-rows: 1

   * - case
     - effect
     - counter
   * - connection bits 9:7 differ from ``SLICE``
     - ignored
     - ``REJECT_SLICE``
   * - malformed: bit 39 set, both flags set, or path tag ``PATHS`` or above
     - ignored
     - ``REJECT_FORMAT``
   * - open record
     - The connection is opened at the record's PSN P, with B = P and N = P + 1. The session number is incremented.
       Every acknowledged and lost bit is cleared, and every M(p) becomes invalid. P's tag is the record's path.
     - ``OPENED``
   * - new packet or retransmission on a closed connection
     - ignored
     - ``REJECT_CLOSED``
   * - new packet with 128 packets in flight
     - The packet is not recorded and the connection is closed. You must open it again.
     - ``OVERFLOW``
   * - new packet
     - The packet is recorded at N with the record's path tag, and N is incremented.
     - ``SENT``, and also ``OVER_LIMIT`` if ``WINDOW_LIMIT`` or more packets were already in flight
   * - retransmission of PSN s
     - The tag of slot s becomes the record's path, and s is marked as retransmitted (see Loss).
     - ``RETRANSMITTED``

The window limit is a soft limit. A packet above it is still recorded, because the scheduler has already sent it. Only
a packet that finds no free slot closes the connection. The block takes the PSN of a new packet to be N and does not
check it. It cannot check the PSN of a retransmission either, so the scheduler must not retransmit a PSN below a base
that it has been given (see Outputs), nor a PSN s once it has sent s + 128, because the slot of s then holds the newer
packet.

Acknowledgments
---------------

An acknowledgment carries a cumulative PSN C, a SACK base S and a 128-bit bitmap. It is handled as follows.

1. An acknowledgment for another slice is dropped and counted in ``ACK_SLICE``. One for a closed connection is dropped
   and counted in ``ACK_DROPPED``.
2. The cumulative part. If C - B is at most N - B, the base moves to B' = C. If instead B - C is at most 128, C is an
   old cumulative PSN, the base stays (B' = B) and the SACK part is still merged. Otherwise the whole acknowledgment is
   dropped and counted in ``ACK_DROPPED``.
3. The packets from B to B' - 1 leave the window. Their slots are freed, with their acknowledged and lost bits cleared.
   A path maximum M(p) below B' becomes invalid.
4. The SACK part. Bit i acknowledges PSN S + i if that PSN lies in the new window, from B' to N - 1. Bits outside it are
   ignored. The acknowledged bit of each such PSN is set.
5. The path maxima. For each path p, M(p) becomes the highest of the old M(p) and every PSN acknowledged by a SACK bit in
   step 4 whose tag is p and whose lost bit is 0. A packet that has been declared lost or retransmitted is left out,
   because its acknowledgment does not show which copy arrived.
6. Loss, as in the next section.
7. If B' differs from B, a window update is produced.

Every acknowledgment that is not dropped is counted in ``ACKED``. The cumulative PSN never moves past N, and the base
never moves back. The block does not advance the base over acknowledged packets beyond C, since the receiver's C already
says what it holds.

Loss
----

A packet s in the window is declared lost when all of these hold right after an acknowledgment of its connection:

* its acknowledged bit and its lost bit are 0,
* its tag is p, and M(p) is valid, and
* M(p) - s is at least ``LOSS_DISTANCE_p`` (0 acts as 1).

Its lost bit is then set, a descriptor is produced with the connection, s, p and the session number, and ``LOST``
counts it. A change of ``LOSS_DISTANCE_p`` takes effect at the next acknowledgment of each connection.

A packet is declared lost at most once in a session. A retransmission of s marks it: the mark sets the lost bit of s if s
lies in the window, at the latest just before the first acknowledgment of its connection that is accepted at the
retransmission's edge or later. A
retransmitted copy is therefore never declared lost by this block, whether the retransmission followed a descriptor or
the scheduler's own timer. If the copy is lost again, the scheduler's timer recovers it. Without the mark, a timer
retransmission onto a path that has already been acknowledged far beyond the packet would be declared lost at the next
acknowledgment, while the new copy is still in flight.

Outputs
-------

Descriptors leave in the order in which their acknowledgments were accepted, and those of one acknowledgment leave in
PSN order, oldest first. The block offers one descriptor a cycle. It holds up to 32 in its queue, and loss vectors
waiting to be turned into descriptors in its scanner buffer.

Window updates leave in the order in which they were produced. A new update of a connection that already has one
waiting in the queue, not on offer, replaces that one in its place, so the scheduler may see fewer updates than the
acknowledgments produced, but always the newest base. Updates wait in the queue only after ``wupd_ready`` has been low.

The scheduler must discard a descriptor whose PSN lies below a base that it has already been given for that session,
and any word whose session number is not the connection's current one. A descriptor can trail a window update that
passes its PSN by the depth of the pipeline, and by longer while ``rtx_ready`` is low, since window updates keep
flowing while descriptors wait in their queue, so the first rule matters. It holds as long as a descriptor is taken
before its connection's base moves 2^23 past it. A stale descriptor whose retransmission
is not discarded would rewrite the tag of the newer packet in the same slot.

The session number has three bits. Words of a session are told apart from those of the next seven sessions. You must not
open one connection eight times while a word of it is on offer and not taken.

Credits
~~~~~~~

``ack_ready`` is high while the scanner buffer and the window-update queue each have a free entry for every
acknowledgment in flight and one more, or, for the scanner buffer, while its backlog is short. No loss vector or
window update is ever dropped for lack of room, so a held ``rtx_ready`` or ``wupd_ready`` turns into a held
``ack_ready`` after a few cycles. ``ack_ready`` also falls for a cycle when a pending table is full and needs an issue
slot (see Pipeline), and while ``ENABLE`` is 0. ``send_ready`` falls while a pending table has no room for another
entry and while ``ENABLE`` is 0.

The scanner buffer holds eight loss vectors, the one being scanned and seven behind it. Counted from the edge whose
state the credit reads, the vectors in flight arrive one to seven edges later and the one it admits eight edges later,
so the plain credit leaves room for only one waiting vector. The scanner therefore counts its backlog, the descriptors
still to be picked from every vector it holds. A vector adds its number of lost slots when it arrives and each pick
takes one away. A cancelled vector is not taken off, so the count is an upper bound until the buffer empties, and a
count that runs past its 11 bits is held long until then. While the backlog is 7 or less after an edge and the
descriptor queue has 9 or more free entries, the credit counts the buffer as empty. From that edge on, every edge
removes at least one unit of the backlog, by a pick, by dropping a cancelled head or by stepping over a cancelled
stored vector, so each vector held at that edge has left before the eighth vector that can arrive after it, and the
buffer never holds more than eight.

With ``rtx_ready`` and ``wupd_ready`` high, the block therefore takes back-to-back acknowledgments without a stall
as long as the backlog after each loss vector joins (its own descriptors counted, less the pick at that edge) is 7 or
less. A vector of n descriptors may thus join at a backlog of 8 - n or less. Descriptors leave at one a cycle, so a
burst may bring up to 8 descriptors at once, or any number at a mean of one a cycle or less within that bound. A
single vector may be longer, such as the one that a path of a connection brings when it comes back after dropping
every packet for a stretch, as long as no further loss joins while more than 8 - n of its descriptors wait, n being
the size of the next vector. A loss beyond that envelope makes ``ack_ready`` fall, for one cycle in the usual case,
until the backlog is short again or the plain credit is met.

At eight paths the rule is the same in descriptors, since the scanner buffer, its backlog count, the credit and the
pipeline do not depend on the number of paths. What changes is how many losses one vector can carry. An
acknowledgment moves the maximum of every path whose packets it newly covers, up to eight, and every loss that it
declares on any of them joins as one vector, so n counts the descriptors of all paths together. One lost packet on each
of eight paths, declared by one acknowledgment, is a vector of 8, which joins without a stall only at a backlog of 0,
where the same event at four paths brings 4 and may join at a backlog of 4. Losses that successive acknowledgments
declare one path at a time arrive as separate vectors, and each must leave a backlog of 7 or less. For example, with
loss distance 3, twelve packets dropped in a row over paths 4 to 7 and declared by one acknowledgment, followed by one
more loss 5 cycles later, leave a backlog of 7 and no stall, and 4 cycles later a backlog of 8 and one cycle of
``ack_ready`` low.

The queue fills only while ``rtx_ready`` is low, but it drains only in cycles in which the scanner picks nothing, since
with ``rtx_ready`` high it takes in one pick and gives out one word a cycle. After a long hold of ``rtx_ready`` the
credit therefore stays on the plain rule until the queue is back to 23 words or fewer.

Latency
~~~~~~~

The latency of a descriptor counts edges of ``core_clk`` from the edge at which its acknowledgment's handshake
completes to the edge at which the descriptor is first offered with ``rtx_valid`` high, that is, the first edge at which
the scheduler can take it. Without contention, with the descriptor queue empty, it is 8 cycles. The limit is 9.

Resets
------

Each reset is asserted asynchronously at its pin, passes a two-flop synchronizer into its own clock domain, and then acts
as a synchronous reset. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every connection (closed, session 0), the pipeline, the pending tables, the queues, the registers and counters. The
       macros are not cleared, since no closed connection's row is ever read.
     - 4 cycles of ``core_clk``
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port, and the core side of its crossing through its own synchronizer
     - 4 cycles of ``reg_clk``

The minimum length covers the synchronizer, the edge at which the synchronous reset acts, and the crossing's core side.
A reset may be shorter in a test only to show what the specification does not promise.

``send_ready`` and ``ack_ready`` fall no later than the third ``core_clk`` edge after ``core_rst_n`` falls. A transfer
accepted before that is lost with the rest of the state. They rise again, with ``ENABLE`` at its reset value of 1, at
the third edge after ``core_rst_n`` rises, so the first transfer can take place at the fourth. A core reset alone leaves
the register port working, and an access that arrives during it waits until it ends. A register reset alone leaves the
core running, with its registers and counters unchanged.

Pipeline
--------

Acknowledgments pass a pipeline of eight stages, each a bank of flip-flops loaded at one edge. An acknowledgment whose
handshake completes at edge n is in stage A\ *k* from edge n + *k* on.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A0 port
     - ``ack_data`` captured at the pins. The row address goes from here to the read port of every macro, which
       read at edge n + 1.
   * - A1 issue
     - one operation per cycle: an acknowledgment, an open or a retransmission mark. Next-PSN offset, open bit and session
       from the send recorder's flops, including the effect of the record accepted at the same edge. Pending opens and
       marks of the row are taken along. SACK bitmap rotated to slot order.
   * - A2 read
     - macro outputs registered beside the macros, with the tags of a send record written at the read edge forwarded into
       them.
   * - A3 align
     - the base that the operation meets at A4, from the A4 inputs and the copies in flight. SACK and cumulative bits
       clipped by PSN to that base and the sent range, tags decoded, and per path the highest new SACK offset against the
       new base by a circular priority encoder. A stale row is replaced by the newest copy in flight.
   * - A4 merge
     - the single-cycle loop. If the previous operation was on the same connection, its result replaces the row. Acked
       bits ORed in, per-path maxima updated, base advanced and freed slots cleared. Acked and base written back, and the
       next-PSN offset reduced by the base move.
   * - A5 loss
     - per path, the limit (maximum less distance) expanded to a slot mask. Each unacknowledged, unlost slot of the window
       whose path mask covers it is newly lost. Lost written back. Window update queued if the base moved.
   * - A6 scan
     - the newly lost vector joins the scanner buffer, which picks the oldest slot first.
   * - A7 out
     - ``rtx_data`` and ``rtx_valid`` from flops at the pins, loaded straight from A6 while the 32-entry queue is empty,
       and from the queue otherwise.

Everything that depends only on the acknowledgment or the tags is computed before A4. The A4 loop holds the forwarding
multiplexer, the OR of the bitmap, one 8-bit comparison per path, the base advance and the clearing of freed slots, about
350 bits of state. The lost bits form a second single-cycle loop at A5.

An operation reads its rows at the edge at which it enters A1, and the acked and base rows are written at the edge at
which it leaves A4, the lost row as it leaves A5. Two operations on one connection can therefore meet at every spacing
from 1 to 6 cycles, and the forwarding covers each of them. Every write of an acked, base or lost row is copied into the
row held by each younger operation of that connection, including the one whose read falls on the write's edge and so
returns unknown bits. A3 aligns to the result base of the operation at A4, and applies to its lost bits the opens,
retransmission marks and freed slots of the operations at A4 and A5 both, since taking the newest copy alone misses a
mark that the older one carries. The tag of a send record is forwarded only into the A2 data of the read at its own
edge. Forwarding it to operations already further on would give an acknowledgment accepted before a retransmission the
new tag, against the order of requests.

Every operation between A1 and A5 on a connection
whose session has changed since its issue is cancelled. It writes nothing that survives, and its flops changes,
descriptors and window updates are dropped. A session number of three bits cannot repeat in the four cycles from A1 to
A5, since at most one open is accepted per cycle.

Opens and retransmission marks wait in two pending tables of 8 entries each, kept by the send recorder. An entry is
issued as its own operation in an A1 slot without an acknowledgment, or is taken along by an acknowledgment of its row at
A1. An open makes its operation ignore the stored row and write the base row with the initial PSN, clear bitmaps and no
valid maxima. A mark sets the lost bit of its PSN if that PSN lies in the window. An open also removes the pending marks
of its row. Only a full table takes an A1 slot from the acknowledge port.

The send recorder holds each connection's next-PSN offset (N - B, 0 to 128) with its open bit and session number in
flops. A new packet adds one to the offset at the edge after it is accepted, an open sets it to 1, and the A4 merge
takes the base move off it.

Memories
--------

Each state memory is a ``fakeregfile_128x64`` two-port macro behind the wrapper ``sram_2p_128x64``, with the connection
row as its address. The macro reads on the rising edge and gives its data 218 ps later in its timing view, which has
only a typical corner.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - row contents
   * - acked
     - ``u_acked_lo``, ``u_acked_hi``
     - acknowledged bit of slots 0 to 63 and 64 to 127
   * - lost
     - ``u_lost_lo``, ``u_lost_hi``
     - lost bit of each slot
   * - tag
     - ``u_tag0_lo`` to ``u_tag1_hi``
     - bit plane 0 or 1 of each slot's path tag, and plane 2 in ``u_tag2_lo`` and ``u_tag2_hi`` where ``PATHS`` is above 4
   * - base
     - ``u_base_lo``, and ``u_base_hi`` where ``PATHS`` is above 5
     - base PSN (24 bits), and per path a valid bit and the 7-bit offset of M(p) above the base

Sends write only the tag macros and the flops. The acknowledge pipeline owns every read port and the write ports of the
acked, lost and base macros, so no two units write one macro. The wrapper's simulation model is the project's own: a read
of a row that is written at the same edge returns unknown data in the bits under the write mask and the stored data in
the others. The pipeline forwards every such bit that it uses.

Clocks, resets and test
-----------------------

``core_clk`` enters at the middle of the west edge. A trunk runs east along the die's centre line, with a split at mid
die and taps at a quarter and three quarters of the width, and the tree is built from the root with the trunk held, so
that it is balanced for the port registers, the macros and the loop registers. Its wires are on M5, and the trunk nets
have double width and spacing. The macros' clock pins are plain sinks of the register tree rather than a tree of their
own, which puts them within 10 ps of the registers' mean arrival. ``reg_clk`` drives a small tree at the west end. Clock gates with a test enable sit
behind the wrapper ``clock_gate``, on pipeline stages gated by their valid bit, the queue entries, the per-connection
flops and the register bank, and ``scan_en`` forces them open. Synchronizers sit behind ``sync_cell``, and each reset
passes its own ``reset_sync``.

Every flop is a scan flop. Control flops have a synchronous reset, and data flops that a valid bit qualifies have none.
Sixteen chains, each within one clock domain, are stitched by
placement after the first global placement: one for the ``reg_clk`` flops and fifteen for ``core_clk``. ASAP7's scan
flops have only an inverted output, so the chains invert. In ``shift`` mode both clocks run at 10 ns with ``scan_en`` at
1, and in ``func`` mode ``scan_en`` is held at 0.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, sized for 52% starting utilization, which counts the standard
cells (scan flops included) and the macros over the core area after synthesis and before placement.

The macros stand in one row along the north edge, in R0 or MY, in facing pairs whose pins share a channel that
holds the read registers. The slot 0 to 63 macros lie west, the base macro in the centre, facing a channel of its
own, and the slot 64 to 127 macros east. The slot logic of A3 to A5 lies below its own macros, and the per-path logic, the loop control and the
scanner in the centre.

The south edge carries, from west to east, send, retransmit and window update, where the transmit scheduler abuts, then
acknowledge, where the receive pipeline abuts. The west edge carries clocks, resets, scan and the register port. The pin
order file gives each bit's position and the pitch of the M7 supply straps.

The grid has M1 and M2 rails, M5 and M7 straps running north and south and M6 straps running east and west. The
block's supply pins are the M7 straps at the north and south edges.

The first grid, a sixth of the M7 tracks for each rail, dropped 3.12% on VDD at ``u_tag0_lo`` while each macro was
taken at 6.45 mW (its timing view's 4.45 mW and 2 mW more). Wider M5 straps over the macros brought it to 2.86%, and a
closer M7 pitch of 2.56 um to 1.94%. With each macro at its view's own power, which is already above the 2 mW that
the specification takes, that grid dropped 1.36% on VDD and 1.04% on VSS on the first pass's layout. A pitch of 3.84 um would drop 1.89% on VDD, too near the limit,
while the routing has no overflow to cure, so the pitch stays at 2.56 um. The
grid now takes these shares of the tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - share of tracks
   * - M5
     - north and south
     - 142
     - 19.6%
   * - M6
     - east and west
     - 37
     - 15.9%
   * - M7
     - north and south
     - 157
     - 54.2%

About a tenth of the M7 tracks carry signals, and routing stays clean. These figures come from the stack check on the
routed design of the first full pass.

Technology
----------

The seven-metal technology is derived at build time from the installed kit by removing M8, M9, V7 and V8, and every
via and via rule that names them, from the technology LEF, the routing layers, the extraction rules and the layer map.
V9 and the pad layer, which only M9 reaches, go with them, since a cut layer left without any via stops the router's
rule check. Nothing else changes, so the kit's rules for M1 to M7 still apply. Signals route on M2 to M7.

Trial synthesis and the number of paths
---------------------------------------

``PATHS``, the number of paths of a connection, moves the size most, and any value from 4 to 8 is accepted. The trial
synthesis ran at each value from the same RTL and went through global and detailed placement with scan flops, taps and
placement repair. The placed count includes taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - ``PATHS``
     - macros
     - synthesized cells
     - flops
     - placed instances
     - outline at 52%
   * - 4
     - 9
     - 47,739
     - 12,048
     - 53,367
     - 204.1 x 102.1 um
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
     - 224.6 x 112.3 um

The released block sets ``PATHS`` to 4, which comes nearest the target of about 50,000 placed instances. The tags then take two bits
in four macros, and the base row (24 bits and four 8-bit maxima) fits one macro, so the block has nine macros:
``u_acked_lo``, ``u_acked_hi``, ``u_lost_lo``, ``u_lost_hi``, ``u_tag0_lo``, ``u_tag0_hi``, ``u_tag1_lo``,
``u_tag1_hi`` and ``u_base_lo``. Path tags 4 to 7 are malformed, and ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_3`` are the
only distance registers. The eight-path derivative (next section but one) builds the same RTL with ``PATHS`` = 8.

Cells by unit at ``PATHS`` = 4:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_align``
     - 14,750
     - 2,215
     - 1,836
   * - ``u_scan``
     - 11,858
     - 4,809
     - 2,166
   * - ``u_send``
     - 8,670
     - 2,114
     - 1,341
   * - ``u_track``
     - 5,955
     - 882
     - 712
   * - ``u_bank``
     - 2,562
     - 599
     - 374
   * - ``u_wupd``
     - 1,837
     - 713
     - 333
   * - ``u_merge``
     - 1,686
     - 623
     - 262
   * - ``u_reg``
     - 270
     - 87
     - 40
   * - ``u_state`` and top
     - 151
     - 6
     - 2,492, of which 2,477 are macros
   * - total
     - 47,739
     - 12,048
     - 9,556

The scanner is twice the first estimate, since each of its eight buffer entries holds a loss vector with its tags.
The aligner holds the per-path priority encoders and the checks of pending retransmission marks. The figures come
from the synthesis run of the trial and are estimates of the placed design.

RTL freeze and the outline
--------------------------

The RTL is frozen. After the scan swap the standard cells take 7,957.1 um2 and the nine macros 2,528.1 um2, so 52%
starting utilization asks for a core of 20,164 um2. A core of 2:1 with 1.08 um between core and die gives 370 rows of
0.27 um, a core height of 99.90 um and a core width of 201.96 um on the site grid, and a die of 204.120 by 102.060 um
(die_area_um2 20,832.5). The starting utilization is then 51.97%. The floorplan holds the outline at these 370 rows
from now on, and it never grows. An RTL change after the freeze needs a reason from a report, a review or a failing
test.

Eight-path derivative
---------------------

The derivative is the block that the requirements plan: eight paths per connection and twelve macros. It is built
from the same RTL with the define ``SCOREBOARD_PATHS`` set to 8 (``make VARIANT=8path``, design description
``design_8path.json``, sign-off configuration ``tx_scoreboard_8path``), in a build folder of its own. The top module,
the instance names, the ports, clocks, modes and every target are those of the released block, so the same
constraints, floorplan, scan and figure scripts serve both. Four paths stay the default.

Size
~~~~

With eight paths the tags take three bit planes (``u_tag2_lo`` and ``u_tag2_hi`` join), the base row of 24 + 8 x 8 = 88
bits spans ``u_base_lo`` and ``u_base_hi``, all eight tags and ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_7`` are legal, and
the merge loop compares eight maxima. Synthesis of the current RTL gives these figures (run record First full pass of
the eight-path derivative), against 57,856 cells and 64,848 placed instances in the trial at ``PATHS`` = 8:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_align``
     - 19,012
     - 2,568
     - 2,279
   * - ``u_scan``
     - 14,160
     - 5,846
     - 2,613
   * - ``u_track``
     - 8,792
     - 1,042
     - 1,031
   * - ``u_send``
     - 8,597
     - 2,114
     - 1,324
   * - ``u_bank``
     - 2,685
     - 631
     - 390
   * - ``u_merge``
     - 2,271
     - 783
     - 346
   * - ``u_wupd``
     - 1,851
     - 713
     - 334
   * - ``u_reg``
     - 270
     - 87
     - 40
   * - ``u_state``, synchronizers and top
     - 174
     - 6
     - 3,320, of which 3,302 are macros
   * - total
     - 57,812
     - 13,790
     - 11,676

The SLVT share is 8.2% of the standard cells after synthesis and 8.0% after placement. Placement holds 65,876
instances with taps, repair buffers and the twelve macros. The scanner's eight buffer entries each keep three tag
planes beside the loss vector, so ``u_scan`` grows by 1,037 flops. The credit counts descriptors and operations in
flight, not paths, so its rule and the buffer of eight entries are unchanged (see Credits).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

After the scan swap the standard cells take 9,378.6 um2 and the twelve macros 3,370.8 um2, so 52% asks for a core of
24,518 um2. A 2:1 die with 1.08 um of margin gives 408 rows, a core of 222.480 x 110.160 um and a die of 224.640 x
112.320 um (die_area_um2 25,231.6), at 52.02% starting utilization.

The twelve macros stand in the north row in six facing pairs, west to east ``u_tag0_lo`` and ``u_tag1_lo``,
``u_tag2_lo`` and ``u_lost_lo``, ``u_acked_lo`` and ``u_base_lo``, ``u_base_hi`` and ``u_acked_hi``, ``u_lost_hi`` and
``u_tag2_hi``, ``u_tag1_hi`` and ``u_tag0_hi``, with channels of 20.25 um against about 25 um in the released block.
Each macro has a pin on nearly every M4 track of its pin edge, and the rows stop 2.16 um short of the pins, twice the
released block's keep-out, so that every pin keeps its M4 stub and its via to M5 clear of cell pins. With 1.08 um the
router left 17 pin-access violations at the centre pair, and channels weighted by their cell load left 31.

The south pins keep the released block's positions and bit order, so the transmit scheduler and the receive pipeline
abut both blocks alike, and the east 34 um of the south edge stay free. The pin order file of the derivative gives the
same M7 straps, 0.544 um wide at a 2.56 um pitch. The grid is the released block's.

Power and IR drop
~~~~~~~~~~~~~~~~~

Twelve macros at their view's 4.45 mW and about 9 mW of cells draw about 62 mW, 99 mA at 0.63 V. Both outlines are 2:1,
so the sheet drop scales with the current alone, and the released block's 1.36% at 48.2 mW predicts about 1.8%. The
first full pass measured 62.5 mW and 1.32% on VDD (8.34 mV at ``u_tag0_lo``) and 1.03% on VSS, lower than the
estimate since the macros sit at the north edge, next to their feed. A 2.56 um pitch is kept, since a pitch above
about 2.9 um would pass 2% on the estimate.

Scan enable
~~~~~~~~~~~

Timing repair after the scan enable tree is built takes some of its buffers out, because ``scan_en`` is constant in
both modes, and hangs their loads on the buffer above. In the derivative that left 88 loads on one buffer and 0.40 ns
of slew at SS on 169 enable pins. An ECO on the routed design (``flow/eco_derivative.tcl``) splits every enable net of
more than 24 loads again, and a clean build repeats it. The same ECO repairs slew on the placement estimate, since hold
repair after routing had put a small delay cell in front of the 64 write-data pins of ``u_tag2_lo`` (0.35 ns at SS,
limit 0.32 ns).

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen with the outline above: 224.640 x 112.320 um, die_area_um2 25,231.6, 52.02% starting
utilization at 408 rows, which the floorplan now holds. The outline never grows. The one RTL change for the
derivative puts ``PATHS`` behind the define, with four as the default, and the released block's netlist is proved
equal to the RTL of release 1.0 (``make equivalence-release``).

First ECO of the eight-path derivative
--------------------------------------

The first ECO adds the event counter ``ACK_DUPLICATE`` at 0x0138, counter 14 of the register bank, which counts
acknowledgments that neither move their connection's base nor acknowledge a packet afresh. Such an acknowledgment can
still raise a path maximum or declare a loss, for example after a smaller loss distance is written. The change is made on the derivative's signed-off
routed layout, so it is kept small and local, and the frozen RTL stays as it is. The RTL change is a patch that make
applies to a copy of the sources (``make VARIANT=8path_eco1``, design description ``design_8path_eco1.json``,
sign-off configuration ``tx_scoreboard_8path_eco1``). Ports, words, cycles, the outline and every target are those of
the derivative, and every other register keeps its function.

Duplicate acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~~~

An acknowledgment that is counted in ``ACKED`` is also counted in ``ACK_DUPLICATE`` when step 2 of Acknowledgments
leaves the base where it was (B' = B) and step 4 sets no acknowledged bit that was 0. It is judged on the state that
the order of requests gives it, after every earlier acknowledgment and every send record accepted at its own edge or
before. An acknowledgment counted in ``ACK_SLICE`` or ``ACK_DROPPED`` is not merged and is not counted.

Some cases follow from these rules. A new packet recorded at the acknowledgment's edge is already in flight, so a SACK
bit of its PSN acknowledges it afresh and the acknowledgment is not counted. After an open at the same edge, the
acknowledgment is judged on the new session. Step 4 ignores every SACK bit outside the window from B' to N - 1, so such
a bit never stops an acknowledgment from being counted, and this includes a bit above N - 1, for a PSN that has not
been sent. An acknowledgment with an old cumulative PSN leaves the base in place and is counted when its SACK bits add
nothing. Lost bits, retransmission marks and path maxima play no part. An acknowledgment whose connection is opened
again while it is in the pipeline is still counted on its old session, as ``ACKED`` counts it.

Place in the pipeline
~~~~~~~~~~~~~~~~~~~~~

The decision is made in A4, beside the merge loop, which already holds the forwarded state there. The SACK bits that
A3 has clipped to the window after the move (``a3_sack``) are compared with the acknowledged bits that they will be
merged into: the result of the operation one ahead (``a4_acked``) when it is on the same connection (``a3_loop``), or
else the row with the older copies in flight (``a3_acked``). Each comparison is reduced to one bit on its own and
``a3_loop`` picks between them, so the loop multiplexer keeps its single load. A new A4 flop with a synchronous reset,
``a4_none_newly_acked``, is set for a merged acknowledgment (``a3_ack``) that sets no new bit.

The base move is tested after that register, on ``a4_move``, so that ``a3_move``, which feeds the comparison of every
path maximum, gains no load. The test shares the zero detector that the next-PSN decrement already uses. The event
``ev_ack_duplicate`` then goes to the register bank beside ``ev_ack_dropped``, where it is registered with the other
events and counted by the bank's counter loop, one edge after ``ACKED`` counts the same acknowledgment. The read
data and error flops of the register port answer at 0x0138, and no other register changes its next state.

Size
~~~~

Synthesis of the patched sources at four threads gives these figures against the derivative's:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, derivative
     - cells, first ECO
     - difference
     - new flops
   * - ``u_merge``
     - 2,271
     - 2,526
     - +255
     - 1
   * - ``u_bank``
     - 2,685
     - 2,841
     - +156
     - 33
   * - other units and top
     - 52,856
     - 53,181
     - +325
     - 0
   * - total
     - 57,812
     - 58,548
     - +736
     - 34

The new flops are ``u_merge/a4_none_newly_acked``, the counter ``u_bank/count[14]`` and its event bit
``u_bank/pulse_seen[13]``. In ``u_merge`` 253 gates serve only the new flop and the event, about one for each of
the 256 bits compared. In ``u_bank`` 97 gates serve only the new counter (its incrementer and write multiplexer), and
most of the rest of its difference is the wider read multiplexer and address decode. The other units gain no
connection, and their difference comes from synthesis mapping the whole block afresh. It will not appear in the
physical ECO, which adds only the new logic to the routed layout. Synthesis met the clock by its layout estimate
with 3 ps to spare, as it did for the derivative.

Physical ECO
~~~~~~~~~~~~

The change is made on the derivative's routed layout of release 1.1, which make rebuilds from the committed files.
Synthesis maps the patched sources with 300 ps more setup uncertainty on ``core_clk`` than the mode's constraints,
since the new cells can be buffered and sized on the layout but not rebuilt. The patch compares three netlists: the
frozen synthesis, the patched synthesis and the netlist of the routed layout. A register, port or macro input whose
logic has another structure in the two syntheses is compared on 1,024 random patterns, and inside ``u_bank`` and
``u_merge`` also by a satisfiability proof. The cone of each new or changed register is then copied from the patched
synthesis, and the copy stops at every net that the routed layout already carries with the same function, found by
structure or by proof. Cells of the routed layout that no register reads any more are removed. New registers become
scan flops, take the clock leaf and scan enable of the nearest standing flop and join the scan chain that passes
nearest. New cells are placed at the mean of the pins they join and legalized with every standing cell locked, and
only the nets whose pins changed are routed again. A first repair may rebuild the new cells while every standing
cell is held, and the last one adds buffers and resizes cells only. The same ECO puts a buffer beside every data
input whose first cell stands more than 10 um from its pin (``send_data[10]``, ``send_data[13]`` and ``scan_en``, at
97 to 29 um). Three scan chains grow, to 938, 922 and 915 flops in the final layout, so a shift takes up to 938
cycles of ``core_clk`` (914 before), and two of them change their inversion.

Before its first layout run the patch gave 623 cells (34 of them flops) and 327 cells of the routed layout to remove,
with 1,093 cut points. The repair was estimated at up to 400 buffers and resized cells, and each new cell and each
cut point or removed cell's input touches one standing net. The ECO's own targets follow from that estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - target
   * - cells added
     - 623 from the patch, 3 input buffers, up to 400 from repair
     - at most 1,200
   * - cells moved
     - none
     - 0
   * - nets routed again
     - about 700 new nets, 1,900 standing nets that gain or lose a pin, 800 from repair
     - at most 5,000

Discard at the open's edge
--------------------------

An open discards the descriptors and window updates of its connection that are not on offer at its edge (Order of
requests). The send recorder registers the record at the pins, so the cancel that it sends to the output units
(``cancel_valid``) is seen one edge after the open's handshake. Every queue and pipeline stage drops the opened row's
words at that next edge, before they reach the pins. The output flops of ``rtx_valid`` and ``wupd_valid`` load at the
open's own edge, so they need the open at that edge.

The send recorder therefore also decodes the open from the pins (``opening_valid``, ``opening_row``): ``send_valid``
and ``send_ready`` high, bit 38 set, bits 37 and 39 clear, a legal path tag, and bits 9:7 equal to the slice number
that the record is checked against at the next edge. That number is ``slice_next`` of the register bank, the next
state of ``SLICE``, so a write of ``SLICE`` at the open's edge changes the decode exactly as it changes the check. At
each load of its valid flop, from the queue head or straight from the pick or the update input, each output unit
drops a word whose row equals ``opening_row``. The word is consumed as if it had been taken, which the credit already
counts. A word on offer at the open's edge is not loaded at that edge and stays on offer.

The new logic is a path from ``send_data`` to the two valid flops: the decode (about ten gates), a 7-bit row compare
at each of the four loads, and one gate at each valid flop's input. ``send_data`` arrives 500 ps into the 1,250 ps
cycle, and in both layouts the two valid flops stand within about 55 um of the send pins, so about 700 ps at SS
is left for a few gates and those wires. No flop is added, so no scan chain changes.

The fix is made as an ECO on both signed-off layouts, with one RTL patch that make applies to a copy of the sources:
``tx_scoreboard_eco1`` on the released block of release 1.0 (``make VARIANT=eco1``) and ``tx_scoreboard_8path_eco2``
on the derivative after its first ECO, release 1.2 (``make VARIANT=8path_eco2``), whose sources take the first ECO's
patches too. Each follows the method of the first ECO (section Physical ECO above), with ``u_send``, ``u_scan``,
``u_wupd`` and ``u_bank`` as the units whose endpoints are proved. A proof that is undecided after 20 s is tried again
alone for 180 s. Before the first layout run the patch was estimated at about 30 cells in each design, and the repair
at up to 300 buffers and resized cells, mostly on the ``send_data`` inputs whose loads now reach two more units. Each
new cell and each input that it takes from a standing net touches one net. The ECOs' own targets follow from that
estimate and are the same for both:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - target
   * - cells added
     - about 30 from the patch, up to 300 from repair
     - at most 400
   * - cells moved
     - none
     - 0
   * - nets routed again
     - about 100 from the patch, up to 1,000 from repair
     - at most 2,000

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk`` period
     - 1250 ps, less 35 ps setup uncertainty, with 5% on-chip variation and 10% on the typical-only macro view
   * - hold uncertainty
     - 8 ps at SS and FF
   * - send and acknowledge inputs
     - 500 ps and 600 ps outside the block, each applied to both directions of the handshake
   * - retransmit and window-update outputs
     - 500 ps and 560 ps outside the block, each applied to both directions
   * - register port
     - 5 ns each way on ``reg_clk``
   * - scan ports
     - 40% of the shift period each way
   * - port drivers and loads
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - threshold voltage
     - LVT first, RVT where slack allows, SLVT at most 25% of cells
   * - static IR drop
     - 2% of the supply per rail at SS, with 2 mW per macro
   * - latency
     - 8 cycles, limit 9

Integration
-----------

The transmit scheduler must send new packets of a connection with consecutive PSNs, start each session with an open
record, discard stale descriptors and words of earlier sessions as in Outputs, and recover a lost retransmission with
its own timer. It must not retransmit a PSN below a base that it has been given, nor a PSN s once it has sent s + 128,
because the slot of s then holds the newer packet. The receive pipeline must give each acknowledgment a cumulative PSN
no more than 128 below the base it last caused, or the acknowledgment is dropped. Once the open record of a new session
has been sent, it must pass no acknowledgment of the connection's earlier sessions, since the acknowledgment word
carries no session number. An old acknowledgment whose cumulative PSN falls in the new window would move the new
session's base over packets that never arrived.

Model checking
--------------

The acknowledgment and loss rules were model-checked in Murphi (the protocol models, run by ``make model`` outside
CI) at one connection, two paths and a window of four slots. The message model found no error in 3.7 million states and
showed why four rules are needed: without the scheduler's discard of stale descriptors a retransmission rewrites the
tag of another PSN, without the retransmission mark a packet is declared lost while its copy is in flight, without the
scheduler's timer the window deadlocks at the first tail loss, and an acknowledgment of an earlier session that arrives
after a reopen moves the new base over packets that never arrived. The last is the integration rule above.

The pipeline model clocks A1 to A5 with the macro rows, the send write port and the pending tables, and compares each
retiring operation with the sequential rules. With only the forwarding of the first plan it failed at every spacing
from 2 to 5: an operation read a row that an older one then wrote back, or read unknown bits at the write edge. The
write snoop described in Pipeline closed all of them, and the model then found no error in 11 million states. It also
found that A3 must apply the marks of both older operations, and that a retransmission's tag must not reach operations
accepted before it. Each counterexample is a directed test of the bench. The models leave out the scanner and the
output queues, credits, full tables, overflow, the window limit, counters, session wrap and changes of the loss
distance, which the bench covers.
