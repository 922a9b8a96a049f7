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
     - ``backpressure``: ``case_cancelled_backlog``, judged at the ports, which fails when the hold is removed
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
