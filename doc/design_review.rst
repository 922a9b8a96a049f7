Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked
concrete cases through it. A second review of the plan added cases C1 to C6. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Test names are bench runs
(``+test=NAME``) and the directed cases inside them, which print their names as they run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Base 0, next 100, path 2 at distance 8, PSNs 54 and 58 in flight. P (cumulative 20) is in A4 while X (same
       connection, SACK bit for 50 on path 2) is in A3 and still sees base 0. X merges offset 50 onto P's row, where it
       means PSN 70, and declares 54 and 58 lost. A reordered acknowledgment marks unsent packets as acknowledged.
     - serious
     - A3 computes the base that the operation meets at A4 from the A4 inputs and the copies in flight, and clips every
       bit by PSN against that base and the sent range.
     - ``latency``: ``case_base_move_pair`` and ``case_full_window_pair`` at spacings 1 to 4, in order and
       reordered; pipeline model
   * - R2
     - A send writes row c of the tag macros at the edge where A1 reads row c. Under a whole-row unknown read, 64 tags,
       the maxima and ``rtx_valid`` go unknown.
     - serious
     - The macro model makes only the written bits unknown. A new send's slot is outside every reading operation's
       range, and a same-edge send's tag is forwarded into A2.
     - ``same_conn`` in the four-state run of the bench; pipeline model
   * - R3
     - ``rtx_ready`` low fills the scanner buffer. A registered ``ack_ready`` falls a cycle late and the operations in
       flight arrive at a full buffer, so their losses and window updates are dropped.
     - serious
     - ``ack_ready`` is high only while the scanner buffer and the window-update queue each hold a free entry for every
       operation in flight and one more.
     - ``backpressure``: ``case_stalled_outputs``
   * - R4
     - An open waiting for a free issue slot holds ``ack_ready`` low. The flops show the new session while the base row
       holds the old one, so a late acknowledgment of the old session moves the new session's offset.
     - serious
     - Session number per connection, pending-open table of 8, the open applied in a free slot or with the
       connection's first acknowledgment, old-session operations cancelled.
     - ``workload`` (opens every 64 cycles, no cycle of ``ack_ready`` low), ``sessions``, and the opens with old
       acknowledgments in ``core_reset``
   * - R5
     - A core reset during a register read clears the read data in the crossing, so the host gets 0 or mixed bits.
     - serious
     - The core-side crossing flops are reset by ``reg_rst_n`` synchronized into ``core_clk``. An access waits during a
       core reset, and a captured read returns its value.
     - ``core_reset``: the reset edge moved across 42 core cycles of a read and of a write
   * - R6
     - The outline of 190 by 95 um does not hold the cells at 52%.
     - serious
     - The plan defines starting utilization and sizes the outline from the trial synthesis.
     - floorplan check script on the placed design; trial-synthesis area in the plan
   * - R7
     - The latency was exactly the limit of 9, with no margin.
     - serious
     - Latency is defined from the handshake edge to the first offer, and the output flops load straight from A6 when
       the queue is empty, which gives 8.
     - ``latency``: ``case_single_loss_latency`` (``FIGURE ack_to_rtx_cycles``)
   * - R8
     - The grid took half of M7 where a third meets the drop limit.
     - serious
     - A sixth of M7 and a twelfth of M5 for each rail.
     - track-share script and static IR drop on the routed database
   * - R9
     - A retransmission that is lost again is never declared lost, and the window closes.
     - serious
     - A packet is declared lost at most once a session. The scheduler's timer recovers a lost retransmission.
     - message model (timer as an environment action, deadlock check); ``reorder``: ``case_lost_retransmission``
   * - R10
     - A stale descriptor's retransmission rewrites the tag of a newer PSN in the same slot.
     - minor
     - The scheduler discards a descriptor below a base it has been given. The specification states how far a
       descriptor can trail a window update.
     - ``reorder``: ``case_stale_descriptor``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Distance 8. PSN 100 on path 0 is dropped, 101 to 150 on path 1 are acknowledged. The timer resends 100 on path
       1, and the next acknowledgment declares it lost at once, because path 1's maximum is 150.
     - serious
     - A retransmission marks its packet, which sets the lost bit before the next acknowledgment of its connection.
     - ``reorder``: ``case_timer_retransmission_mark``
   * - C2
     - 60 is declared lost on path 0 and resent on path 1. The original copy is acknowledged, and path 1's maximum moves
       to 60, so 20 and other path 1 packets are declared lost.
     - serious
     - Packets that are declared lost or retransmitted are left out of the path maxima.
     - ``reorder``: ``case_late_original_after_loss``
   * - C3
     - After a reopen, a stalled old window update is taken as the new session's, and releases unacknowledged packets.
     - serious
     - A word on offer is never changed. Both outputs carry a 3-bit session number, and the scheduler discards words of
       earlier sessions.
     - ``reorder`` and ``sessions``: ``case_reopen_stalled_update``
   * - C4
     - Two reopens bring a one-bit session back to the old value, so old queued words and old operations in flight
       match the new session.
     - serious
     - An open discards every queued word of its connection that is not on offer. Operations in flight compare a 3-bit
       session, which cannot wrap in four cycles.
     - ``reorder`` and ``sessions``: ``case_two_reopens_queued_update``
   * - C5
     - A record rejected at the window limit leaves the next PSN wrong for good, and the window never closes.
     - serious
     - The window limit is soft: the packet is recorded and counted. Only a packet with no free slot closes the
       connection.
     - ``reorder`` and ``wrap_window``: ``case_window_limit_lowered``
   * - C6
     - An acknowledgment overtaken by a later one has an old cumulative PSN. One rule drops it and another merges its
       SACK bits, so a received packet can be declared lost.
     - serious
     - A cumulative PSN up to 128 below the base does not move it, and its SACK bits are still merged.
     - ``reorder``: ``case_overtaking_acknowledgment`` at spacings 1 to 4

Review of the acknowledgment credit
-----------------------------------

The credit was changed after the first full pass, because ``ack_ready`` fell for a cycle when two loss vectors met in
the scanner buffer (the run record Acknowledgment stall and the scanner backlog). The change was read against the
plan's Outputs, Credits, Sessions and Pipeline sections by a reader who had not written it, with a bench of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Rows are opened again while their long loss vectors wait behind a live one, about 2,000 cancelled descriptors in
       400 cycles. The 11-bit backlog wraps, reads 7 while the buffer is full, and eight vectors are refused.
     - serious
     - A carry out of the backlog holds it long until the buffer empties.
     - ``backpressure``: ``case_cancelled_backlog``, judged at the ports, with the backlog rebuilt from the ports
       held to the wrap. It fails when the hold is removed (``make bench-bad-hold``) and when its reopen window is
       moved (``make bench-bad-window``).
   * - D2
     - The pick fed the backlog adder's carry, and the new compare ran 242 ps short in synthesis before repair.
     - minor
     - Both outcomes of the pick are compared ahead of it.
     - sign-off ``slack``
   * - D3
     - A vector of 8 descriptors and then one of 3 on the next cycle stalls, although the plan allowed a loss at a
       backlog of 7.
     - minor
     - The plan states the envelope by the backlog after a vector joins, 7 or less.
     - ``backpressure``: ``case_loss_backlog`` and ``case_multipath_backlog`` at the edge and one packet beyond
   * - D4
     - The plan said that descriptors wait in the queue only while ``rtx_ready`` is low. The queue drains only in
       cycles without a pick.
     - minor
     - The plan says so, and that the credit keeps to the plain rule until the queue is back to 23 words.
     - ``backpressure``

Review of the eight-path derivative
-----------------------------------

The derivative builds the same RTL with ``PATHS`` = 8 (design description ``design_8path.json``). The tags take
three bit planes in six macros, the base row of 88 bits spans ``u_base_lo`` and ``u_base_hi``, and the block has
twelve macros and eight loss distances. The change was worked through at eight paths against the plan's Pipeline,
Loss, Credits and Floorplan sections, with the derivative's synthesized netlist (57,812 cells, 13,790 registers), its
first placement, a first routed layout and the listed bench built with ``SCOREBOARD_PATHS=8``. Slacks are setup at SS
with 5% OCV and 35 ps uncertainty. The RTL needs no change for any of the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The floorplan check holds every layout to nine macros. On the derivative's placed DEF it reports
       ``FAIL macros: 12 macros, one north row, R0 or MY`` although all twelve stand legally in the north row, so the
       derivative's ``ci-flow`` can never pass and the bad floorplan cases behind it are never judged.
     - minor
     - The macro count is a floorplan setting of each build, nine for the released block and twelve for the
       derivative, and the check holds the layout to it.
     - ``make ci-flow-8path``, with ``floorplan_macro_r180`` still refused
   * - E2
     - The specification still describes the four-path build, and ``design_8path.json`` names it as the
       derivative's. The plan (Trial synthesis and the number of paths) makes tags 4 to 7 malformed and
       ``LOSS_DISTANCE_0`` to ``_3`` the only distances, and the interface description says that tags run from 0 to
       3. The derivative records a new packet with tag 5 and counts it in ``SENT``, where the specification asks for
       ``REJECT_FORMAT``, and a read of 0x0030 returns 8 with ``reg_err`` 0, where the specification gives an
       unmapped address.
     - minor
     - The plan and the interface description give the values of each build in one table: tag range, distance
       registers (0x0020 to 0x002C, or 0x0020 to 0x003C), macros and base row.
     - ``registers`` and ``reorder`` built with ``SCOREBOARD_PATHS=8`` (every distance read, tags 0 to 7)
   * - E3
     - The derivative's sign-off configuration carries none of the release's planted faults, so its sign-off never
       shows that the bench still catches them at eight paths. Built at eight paths with
       ``maximum_from_lost_slot.patch``, the bench fails ``reorder`` (unexpected descriptor of PSN 4001 on path 1 in
       the case of a late original before the resend) and ``random`` with seed 1, while ``same_conn`` passes.
     - minor
     - The derivative's sign-off configuration plants the release's RTL, crossing and constraint faults too.
     - sign-off ``faults`` of the derivative

The cases below hold at eight paths.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - result
   * - loss compare (A5)
     - The tags reach A5 from the ``a4_tags`` registers, three stages after the read, so the macro's 240 ps (derated)
       ends in the A2 registers beside the macros, with arrivals of 300 to 331 ps on the placed design. The worst read,
       ``u_base_lo`` through the next-PSN sum into ``a2_cum_near``, keeps +133.5 ps routed. Each limit takes a 7-bit
       subtract and a 7-bit add before it is decoded into 128 slots (1,024 mask bits in all), and each slot then
       selects one of eight by its tag. From the distance registers to ``a5_lost`` the slack is +224.7 ps in synthesis
       (26 cells), +167.2 ps placed and +107.2 ps routed (20 cells, largest fan-out 43), against +143.1 ps in the
       four-path block. From the maxima it is +131.6 ps routed and from the tags +443.9 ps. The A3 tag decode into
       ``a3_candidate_slot`` keeps +226.7 ps routed. The loss compare now holds seven of the ten worst setup
       endpoints, 1 ps behind the worst (+106.2 ps, ``u_align/a1_offset``).
   * - merge loop (A4)
     - The loop holds 192 registers (``a4_acked`` and ``a4_max``, 160 at four paths). The next operation on the
       connection takes 344 bits of in-flight state within a cycle: base 24, lost 128, acked 128 and eight 8-bit
       maxima. The eight compares run side by side, so the depth does not grow, and only the select of ``a3_loop``
       widens from 160 to 192 bits. Loop to loop the slack is +413.1 ps in synthesis (15 cells), +316.0 ps placed
       and +277.1 ps routed, and into the loop +217.2 ps routed, against +361.3 ps and +230.5 ps at four paths.
   * - backlog envelope (Credits)
     - The backlog counts descriptors, not paths (at most 8 x 128 = 1,024 in 11 bits). An acknowledgment with one loss
       on each of eight paths is a vector of 8, which joins only at a backlog of 0, as does one with two losses on
       each of four paths. Beyond the envelope ``ack_ready`` falls for a cycle as the plan states. At eight paths the
       ``backpressure`` run takes 50 acknowledgments in 50 cycles with 10 losses in a row and 51 in 52 with 11, and 100
       seeds each of ``same_conn``, ``workload`` and ``random`` pass at 1.000 acknowledgments a cycle.
   * - power grid
     - An estimate until the derivative's own IR run: 12 macros at 4.45 mW and about 9.7 mW of cells (the four-path 8.2
       mW scaled by cells) give 63.1 mW, 100 mA at 0.63 V. Both outlines are 2:1, so the sheet drop Rs x I x H / (8 x W)
       scales with the current alone. The grid at a 2.56 um M7 pitch dropped 1.36% at 48.2 mW (1.79 ohm a square in
       effect), which gives 1.78% (11.2 mV) here, and the first pass's 1.94% at 66.3 mW gives 1.85%. The limit allows
       2.01 ohm a square. A pitch of 2.816 um would drop about 1.9% and the 3.84 um pitch 2.5%, so the pitch must stay
       below about 2.9 um. At 2.56 um the grid leaves 45% of M7, 80% of M5 and 84% of M6, of which the first routed
       layout uses about 19%, 20% and 31% (32,589, 83,872 and 99,670 um), with no violation. The south pins keep the
       four-path positions on M5.
   * - other state
     - ``LOSS_DISTANCE_0`` to ``_7`` lie at 0x0020 to 0x003C, clear of the counters at 0x0100. The descriptor carries
       a 3-bit path and the 3-bit session is unchanged. The scanner's eight entries each hold three tag planes
       (``u_scan`` 5,846 registers, 4,809 at four paths), the queue keeps 32 words of 40 bits, and the credit counts
       operations, not paths. The core reset clears no macro at either size. ``registers``, ``sessions``,
       ``core_reset``, ``both_resets`` and ``latency`` (8 edges on paths 0, 5, 7 and 2) pass at eight paths.

Review of the first ECO of the eight-path derivative
----------------------------------------------------

The first ECO adds the event counter ``ACK_DUPLICATE`` at 0x0138, counter 14 of the register bank, to the
derivative's routed layout of release 1.1. The change was worked through against the plan's Acknowledgments, Loss,
Pipeline, Resets and First ECO of the eight-path derivative sections and the interface description's register table
and Where requests meet, with the RTL patch, the derivative's routed layout and the ECO's first layout (``make
VARIANT=8path_eco1 eco1-layout``). The bench patch with the counter's directed cases came later, and the fixes
below are in the plan, the interface and the ECO's scripts as each row says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan removes every cell of the routed layout that no register reads any more, 327 in its estimate and 326
       in the first layout (``rebuffer778`` and ``u_bank/_3025_`` among them). The ECO's sign-off configuration keeps
       ``placement`` in its ``[frozen]`` table, which sign-off reads as no start cell moved or removed, so the
       ``frozen`` check fails on each of these cells and the ECO cannot pass sign-off as planned.
     - serious
     - The ``[frozen]`` table names the cells that the patch removes as exceptions, with the reason, from a list that
       the patch writes and ``[[rebuilt]]`` holds to it. No ``cells_removed`` target was added, since the ECO's targets
       were set before its first layout run.
     - sign-off ``frozen`` of ``tx_scoreboard_8path_eco1``, which failed on the first layout with ``fail placement: 326
       changes: rebuffer778 (removed)`` and passed 5 of 5 items once the list was in
   * - F2
     - Each new flop joins the scan chain that passes nearest. In the first layout chain 2 gains 24 of the 34, chain 3
       gains 9 and chain 5 one, so the ``core_clk`` chains run from 913 to 938 flops where the floorplan and scan
       check allows a spread of one. A shift then takes 938 cycles, not the 914 that the derivative's integration notes
       give, and chains 3 and 5 change whether they return their input complemented (923 inversions become 932, and
       962 become 963). The plan says that no port or cycle changes.
     - minor
     - None in the layout: the ECO stitches each new flop into the chain that passes nearest, which rebalancing would
       replace by longer scan wires across the die. The plan and the integration notes of the derivative give the new
       lengths and senses (938, 922 and 915 flops in chains 2, 3 and 5 of the final layout), and the committed scan
       description has them. The floorplan and scan check's spread of one holds for the derivative's own placement and
       is not applied to the ECO.
     - the scan shift simulation and the scan description check of ``make handoff-8path-eco1``, which pass on all 16
       chains of the final netlist
   * - F3
     - The plan introduces the counter as one of acknowledgments that change nothing in their connection's state. With
       ``LOSS_DISTANCE_0`` at 8, path 0's maximum at PSN 115 and PSN 110 on path 0 not acknowledged, the distance is
       written to 3 and then the last acknowledgment is repeated. It leaves the base and every acknowledged bit as they
       were, so it is counted in ``ACK_DUPLICATE``, yet it declares 110 lost, sets its lost bit, sends a descriptor
       and counts in ``LOST``.
     - minor
     - The plan states the rule itself where it introduces the counter (no base move and no packet acknowledged
       afresh), and that such an acknowledgment can still raise a path maximum or declare a loss after a smaller loss
       distance is written.
     - No bench case yet.
   * - F4
     - A read of ``ACK_DUPLICATE`` meets an acknowledgment that is being counted. One accepted two edges before
       ``reg_req`` rises is counted at its sixth edge, which can fall before or after the edge at which the read
       takes its value. The interface description gives the window for a write to the counter, but for a read of it
       (or of any counter) it gives neither the outcome nor that the order is free.
     - minor
     - Where requests meet gives the read's window: the value read counts every acknowledgment accepted six or more
       edges before ``reg_req`` rises and none accepted after ``reg_ack`` rises. It gives every other counter the
       same read and write windows with eight edges in place of six.
     - No bench case yet; the bench's write case bounds the count by the same six-edge rule.

The cases below hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - result
   * - counting rule and its place in the pipeline
     - The outcomes come from Duplicate acknowledgments in the plan and the rows for ``ACK_DUPLICATE`` in Where
       requests meet. The patch decides at A4 from ``a3_sack`` against ``a4_acked`` or ``a3_acked``, as ``a3_loop``
       picks, and tests the base move on ``a4_move``. The cases were one acknowledgment repeated at spacings 1 to 5
       (the loop, the ``a4_acked`` and ``a5_acked`` copies taken at A2, the write snoop at A1 and the macro row), a
       repeat of SACK bits alone, one added bit, a base move alone, an old cumulative PSN, bits below B' and at or
       above N, nothing in flight, a new packet, a retransmission or an open at the acknowledgment's edge, an open
       while it is in the pipeline, and acknowledgments for another slice, on a closed connection or out of range.
       Each has one outcome in the documents, and the patch gives it. The ports, words, credit and descriptor latency
       do not change.
   * - register bank and resets
     - The counter counts at the sixth edge after the handshake, one after ``ACKED``. A write wins over the increment
       of its cycle, the write window in Where requests meet holds, and the count wraps at 2^32. A core reset alone in
       mid-traffic clears ``a4_none_newly_acked``, the event bit and the counter, and no acknowledgment accepted
       before it is counted after it. A register reset alone leaves the counter counting. An access that waits out a
       core reset reads 0, since ``ack_ready`` rises only at the third edge after ``core_rst_n`` rises.
   * - size and layout estimate
     - The targets add up from the plan's own figures: 623 + 3 + 400 = 1,026 cells against 1,200, and about
       700 + 1,900 + 800 = 3,400 nets against 5,000, with one standing net for each new cell, cut point and removed
       cell's input (1,093 cut points). The first layout added 697 standard cells (616 from the patch, 34 of them
       flops, 3 input buffers and 78 from repair), moved or resized no standing cell, and routed 2,072 nets again in
       the patch round. It kept the pins and outline and met setup by 130.9 ps at SS and hold by 8.4 ps at FF, with 23
       of the new flops on one clock leaf (13 sinks before, 36 after).
