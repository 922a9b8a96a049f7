Interface of the transmit scoreboard
====================================

This page gives every port, word and register of ``tx_scoreboard`` as seen from outside. The rules by which the block
changes its state are in the specification (the plan, sections Send records, Acknowledgments and Loss). Where two
requests can meet on one connection, register or port, the outcome is stated here. The block is built in two
sizes, which differ only in ``PATHS``, the number of paths per connection, and the eight-path derivative has a first
ECO (design ``tx_scoreboard_8path_eco1``) that adds one event counter. A later ECO of each size,
``tx_scoreboard_eco1`` of the released block and ``tx_scoreboard_8path_eco2`` of the derivative after its first ECO,
changes no port, word or register:

.. list-table::
   :header-rows: 1

   * - build
     - ``PATHS``
     - legal path tags
     - loss-distance registers
     - malformed by its path tag
     - 0x0138
   * - released block
     - 4
     - 0 to 3
     - ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_3``, 0x0020 to 0x002C
     - tags 4 to 7
     - unmapped
   * - eight-path derivative
     - 8
     - 0 to 7
     - ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_7``, 0x0020 to 0x003C
     - none, since the 3-bit field cannot hold 8 or more
     - unmapped
   * - eight-path derivative after its first ECO
     - 8
     - 0 to 7
     - ``LOSS_DISTANCE_0`` to ``LOSS_DISTANCE_7``, 0x0020 to 0x003C
     - none
     - ``ACK_DUPLICATE``

Ports, words and timing are the same in every build. ``tx_scoreboard_eco1`` maps what the released block maps, and
``tx_scoreboard_8path_eco2`` what the derivative's first ECO maps. An address in the loss-distance range above the last
register of the build is unmapped, and so is 0x0138 in the released block and in the derivative without its ECOs,
where a read returns 0 and an access of either kind answers with ``reg_err`` at 1.

The discard of an open (Where requests meet) holds as stated in ``tx_scoreboard_eco1`` and
``tx_scoreboard_8path_eco2``. In the builds without those ECOs, a descriptor or window update of the opened connection
that moves onto its port at the open's own edge is offered and kept, with the old session number.

Ports
-----

All handshakes are valid/ready. A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both
high. Once valid is high, the word must not change and valid must not fall until the transfer. The block keeps the same
rule on its own outputs, so a word on offer is never withdrawn or changed.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - own
     - west
     - core clock, 800 MHz
   * - ``reg_clk``
     - in
     - 1
     - own
     - west
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - register port reset, active low
   * - ``send_valid``, ``send_data[39:0]``
     - in
     - 41
     - ``core_clk``
     - south
     - send record from the transmit scheduler
   * - ``send_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - the block can take a send record
   * - ``ack_valid``, ``ack_data[185:0]``
     - in
     - 187
     - ``core_clk``
     - south
     - acknowledgment from the receive pipeline
   * - ``ack_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - the block can take an acknowledgment
   * - ``rtx_valid``, ``rtx_data[39:0]``
     - out
     - 41
     - ``core_clk``
     - south
     - retransmit descriptor to the transmit scheduler
   * - ``rtx_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - the scheduler takes the descriptor
   * - ``wupd_valid``, ``wupd_data[39:0]``
     - out
     - 41
     - ``core_clk``
     - south
     - window update to the transmit scheduler
   * - ``wupd_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - the scheduler takes the window update
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 50
     - ``reg_clk``
     - west
     - register access request
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - 34
     - ``reg_clk``
     - west
     - register access response
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - both
     - west
     - scan chains; ``scan_out`` is driven by the chains that layout stitches

The timing budgets at the ports are in the plan, section Budgets.

Send record
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - connection
     - NIC-wide connection number. Bits 9:7 must equal the ``SLICE`` register, bits 6:0 select the row.
   * - 33:10
     - PSN
     - packet sequence number, modulo 2^24
   * - 36:34
     - path
     - path tag of this copy, below ``PATHS``
   * - 37
     - retransmission
     - 1 for a copy of a packet that was sent before
   * - 38
     - open
     - 1 for the first packet of a new session, at its initial PSN
   * - 39
     - reserved
     - must be 0

A record is one of four kinds. An open record has bit 38 set and bit 37 clear. A retransmission has bit 37 set and bit
38 clear. A new packet has both clear and must carry the connection's next PSN, which the block does not check. A record
with both set, with bit 39 set or with a path tag of ``PATHS`` or above is malformed.

Acknowledgment
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - connection
     - as in the send record
   * - 33:10
     - cumulative PSN
     - the next PSN that the receiver expects, so every PSN below it is acknowledged
   * - 57:34
     - SACK base PSN
     - PSN of bitmap bit 0
   * - 185:58
     - SACK bitmap
     - bit 58 + i acknowledges PSN SACK base + i, for i from 0 to 127

Retransmit descriptor
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - connection
     - NIC-wide connection number, with ``SLICE`` as it stands when the block produces the word in bits 9:7, which
       after a write of ``SLICE`` can differ from the slice that the acknowledgment matched
   * - 33:10
     - PSN
     - the packet declared lost
   * - 36:34
     - path
     - path tag of the copy that was lost
   * - 39:37
     - session
     - session number of the connection when the packet was declared lost

Window update
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - connection
     - NIC-wide connection number, with ``SLICE`` as it stands when the block produces the word in bits 9:7, which
       after a write of ``SLICE`` can differ from the slice that the acknowledgment matched
   * - 33:10
     - base PSN
     - the new base, so every PSN below it is acknowledged
   * - 36:34
     - session
     - session number of the connection
   * - 37
     - empty
     - no packet is in flight after this base
   * - 38
     - lost
     - some packet in the window has its lost bit set, by a loss or by a retransmission's mark, and is not yet
       acknowledged
   * - 39
     - limit
     - the packets in flight are as many as ``WINDOW_LIMIT`` or more

The three flags describe the connection right after the acknowledgment that moved the base. When updates of one
connection are merged, the word is that of the newest.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and hold them until ``reg_ack`` is high. Outside a core reset, ``reg_ack`` rises no later than
the sixth ``reg_clk`` edge after ``reg_req`` rises. The block then holds ``reg_rdata`` and ``reg_err`` stable
while ``reg_ack`` is high. You lower ``reg_req``, the block lowers ``reg_ack``, and only then may you start the next
access. A write returns 0 on ``reg_rdata``. Between accesses ``reg_rdata`` and ``reg_err`` keep the last response,
and a register reset clears both to 0. ``reg_err`` is 1 for an address that is not in the table below, or whose
bits 1:0 are not 0. Such a read returns 0, and such a write changes nothing. Bits that a register does not have read as
0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``CTRL``
     - 0
     - 1
     - ``ENABLE``. While 0, ``send_ready`` and ``ack_ready`` are low and the outputs still drain. No record or
       acknowledgment is accepted after ``reg_ack`` rises for a write of 0.
   * - 0x0004
     - ``SLICE``
     - 2:0
     - 0
     - the slice number that connection bits 9:7 must match
   * - 0x0008
     - ``WINDOW_LIMIT``
     - 7:0
     - 128
     - packets in flight above which a new packet is counted in ``OVER_LIMIT``. Values above 128 act as 128.
   * - 0x0020 + 4p
     - ``LOSS_DISTANCE_p``
     - 7:0
     - 8
     - loss distance of path p, for p from 0 to ``PATHS`` - 1
   * - 0x0100
     - ``SENT``
     - 31:0
     - 0
     - new packets recorded
   * - 0x0104
     - ``RETRANSMITTED``
     - 31:0
     - 0
     - retransmissions recorded
   * - 0x0108
     - ``OPENED``
     - 31:0
     - 0
     - open records accepted
   * - 0x010C
     - ``ACKED``
     - 31:0
     - 0
     - acknowledgments merged
   * - 0x0110
     - ``LOST``
     - 31:0
     - 0
     - packets declared lost
   * - 0x0114
     - ``DESCRIPTORS``
     - 31:0
     - 0
     - descriptors taken by the scheduler
   * - 0x0118
     - ``UPDATES``
     - 31:0
     - 0
     - window updates taken by the scheduler
   * - 0x011C
     - ``REJECT_SLICE``
     - 31:0
     - 0
     - send records for another slice
   * - 0x0120
     - ``REJECT_FORMAT``
     - 31:0
     - 0
     - malformed send records
   * - 0x0124
     - ``REJECT_CLOSED``
     - 31:0
     - 0
     - new packets and retransmissions on a closed connection
   * - 0x0128
     - ``OVER_LIMIT``
     - 31:0
     - 0
     - new packets recorded with ``WINDOW_LIMIT`` or more already in flight
   * - 0x012C
     - ``OVERFLOW``
     - 31:0
     - 0
     - new packets refused with 128 in flight, each of which closed its connection
   * - 0x0130
     - ``ACK_SLICE``
     - 31:0
     - 0
     - acknowledgments for another slice
   * - 0x0134
     - ``ACK_DROPPED``
     - 31:0
     - 0
     - acknowledgments dropped on a closed connection or for a cumulative PSN out of range
   * - 0x0138
     - ``ACK_DUPLICATE``
     - 31:0
     - 0
     - acknowledgments merged that neither moved the base nor acknowledged a packet in flight that was not
       acknowledged before (the plan, section First ECO of the eight-path derivative). Only in
       ``tx_scoreboard_8path_eco1``.

Every counter can be written, which loads the written value, and wraps at 2^32. The loss distances and the window limit
are read by the core on every record and acknowledgment. ``LOSS_DISTANCE_p`` 0 acts as 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a send record and an acknowledgment of one connection at the same edge
     - The send record comes first. The acknowledgment covers the new packet, sees the new path tag of a retransmission,
       and belongs to the new session of an open.
   * - a retransmission against an acknowledgment in flight on its connection
     - An acknowledgment accepted at the retransmission's edge or later sees the new tag and the retransmission's lost
       mark. One accepted earlier sees neither, and may still declare the old copy lost.
   * - an open against acknowledgments in flight on its connection
     - Acknowledgments accepted before the open's edge belong to the old session. Their descriptors and window updates
       that are not on offer at the open's edge are discarded, and none of their changes to the state survives the open.
       A word already on offer stays on offer until taken, and carries the old session number.
   * - an open against queued descriptors and window updates of its connection
     - Every queued word of the connection that is not on offer is discarded at the open's edge.
   * - a new packet against acknowledgments in flight, for the in-flight count of ``WINDOW_LIMIT`` and ``OVERFLOW``
     - A record is checked against the base as moved by every acknowledgment accepted five or more edges before it.
       Acknowledgments accepted later are not yet counted.
   * - a window update of a connection that already has one waiting in the queue
     - The waiting update is replaced in its place by the newer one. The update on offer is not changed.
   * - a counter increment and a register write to that counter in one ``core_clk`` cycle
     - The written value is loaded and the increment of that cycle is lost.
   * - a send record and an acknowledgment of one connection at the same edge, for ``ACK_DUPLICATE``
     - The acknowledgment is judged on the state after the record. A new packet is in flight for it, so a SACK bit of
       that PSN acknowledges a packet afresh and the acknowledgment is not counted. After an open it is judged on the
       new session, whose only packet in flight is the open's PSN. A retransmission changes neither the base nor an
       acknowledged bit, so it does not change the outcome.
   * - back-to-back acknowledgments of one connection, for ``ACK_DUPLICATE``
     - Each acknowledgment is judged on the state that every earlier one left, even in the next cycle. Of two equal
       acknowledgments that are both merged, the second is always counted if no send record of the connection was
       accepted after the first and up to the second's edge.
   * - an open against acknowledgments in flight on its connection, for ``ACK_DUPLICATE``
     - Acknowledgments accepted before the open's edge are judged on the old session and counted as if no open had
       followed, as ``ACKED`` counts them.
   * - a register write to ``ACK_DUPLICATE`` while acknowledgments are counted
     - An acknowledgment is counted at the sixth edge of ``core_clk`` after its handshake. One accepted six or more
       edges before ``reg_req`` rises is counted before the write and replaced by it, and one accepted after
       ``reg_ack`` rises adds to the written value. One accepted in between may do either.
   * - a register read of ``ACK_DUPLICATE`` while acknowledgments are counted
     - The value read counts every acknowledgment accepted six or more edges before ``reg_req`` rises and none accepted
       after ``reg_ack`` rises. One accepted in between may or may not be in it.
   * - a register read or write of a counter while its events are counted
     - Each counter counts its event by the eighth edge of ``core_clk`` after the transfer that causes it. The read and
       write windows of ``ACK_DUPLICATE`` hold for every counter, with eight edges in place of six.
   * - a register write and a record or acknowledgment that reads the register
     - Every record and acknowledgment accepted after ``reg_ack`` rises for the write uses the new value. One accepted
       earlier may use either value.
   * - a register access while ``core_rst_n`` is in effect
     - The access waits until the core reset has ended, then completes. A read then returns the reset value.
   * - ``core_rst_n`` asserted during an access
     - A read whose value was captured before the reset returns that value. A write that was applied before the reset is
       cleared by it. Otherwise the access waits for the end of the reset. ``reg_ack`` rises exactly once for each
       access.
   * - ``reg_rst_n`` asserted during an access
     - The access ends without a response. A write is either applied whole or not at all. You must lower ``reg_req``
       after the reset and start the access again, since the port takes a request only after it has seen
       ``reg_req`` low. An access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises if ``reg_req``
       was low during the reset.
   * - ``core_rst_n`` or ``reg_rst_n`` while acknowledgments are counted in ``ACK_DUPLICATE``
     - A core reset clears the counter, and no acknowledgment accepted before the reset is counted after it. A register
       reset alone leaves the counter counting, with its value unchanged.
   * - any transfer while ``core_rst_n`` is in effect
     - ``send_ready``, ``ack_ready``, ``rtx_valid`` and ``wupd_valid`` are low.
