Bench cases for the backlog wrap and for every path's maximum
=============================================================

The scanner's backlog count has 11 bits and is held long once a carry leaves it, until the buffer empties (review
case D1). ``case_cancelled_backlog`` in the ``backpressure`` run drives the count past 2,048 with vectors that are
cancelled after they join, and brings it back down through 2,048 + 7 while the head vector still has descriptors to
pick and small vectors wait at the acknowledge port. Whether the run gets there depends on a window of a few edges: the
reopen of each long row must come after its vector has joined the scanner, six edges after the acknowledgment's
handshake, and before the buffer fills.

Cause
-----

The case judged only its outcome: every owed descriptor once, none of a cancelled vector, and no more than seven small
vectors accepted beside the head. Those checks also pass when the case never reaches the wrap. With the reopen gap at
5 edges instead of 8, each open is accepted while the acknowledgment is at A5 and cancels it before its vector joins,
so the backlog stays near 1,000 and the case still passed at commit ``d32550a``. A trial bench that took the gap from
a run option (not kept) gave the peak of the count for each gap at four paths:

.. list-table::
   :header-rows: 1

   * - reopen gap (edges)
     - peak of the backlog
     - 2,048 to 2,055 with the head live
     - old checks
   * - 1, 3, 5
     - 1,017, 1,137, 1,018
     - never
     - PASS
   * - 6, 7, 8, 9, 10, 12, 16, 24
     - 2,098 down to 2,062
     - 8 edges, with small vectors waiting
     - PASS
   * - 32
     - 2,046
     - never
     - PASS

Fix
---

The case now rebuilds the backlog from its own ports, as the plan (Outputs, Credits and Pipeline) defines it. Each
accepted acknowledgment adds the losses that it declares six edges after its handshake, unless an open of its row is
accepted one to five edges after it and cancels the operation first. Each descriptor taken at ``rtx`` was picked two
edges earlier, since ``rtx_ready`` stays high and the latency is 8 cycles. The case fails unless that count passed
2,048 + 7 and came back down to 2,048 while the head still had descriptors to pick, with a small acknowledgment on offer
at one of those edges. During development the rebuilt count was compared with the scanner's own count in a probe bench
(not kept) and matched it at every edge, modulo 2,048. The committed bench reads no signal inside the block.

.. code-block:: text

   backpressure: backlog rebuilt from the ports: peak 2094 at edge 7444, 2048 to 2055 at 8 edges from 7490 to 7497 with the head live
   backpressure: a small acknowledgment on offer at 8 of those edges

A new directed case, ``case_all_maxima_one_ack`` at the end of the ``latency`` run, covers one acknowledgment that moves
the maximum of every path at once. The latency run holds the other loss-rule cases per path (the loss walk and the
boundary sweep) and starts every case from an idle block. Path p carries one packet in each of six rounds.
The first acknowledgment gives every path a valid maximum in round 1, and the second moves all of them, over the kept
ones, to round 4. The loss distance is 2 x ``PATHS`` on even paths and one more on odd ones, so the second acknowledgment
declares round 0 of the even paths from 2 up and round 2 of every even path, which lies exactly at its distance, and
nothing on the odd paths, whose round 2 lies one inside it. The case compares the descriptors with that exact list,
and the window update with its exact word (base moved by 2, lost set). After the odd paths' distance is lowered, a
third acknowledgment with nothing new must declare round 2 of each odd path, which shows that their maxima moved too.
That is 3 and 2 descriptors at four paths, and 7 and 4 at eight. The case can run alone as ``+test=all_maxima``.

Bad cases
---------

``make bench-bad`` runs the three cases below on copies of the RTL and the bench, and ``make bench-bad-8path`` runs
them at eight paths. Each passes only when the bench fails with the named message. The assertion in the scanner that
no vector is refused would stop the first case, so that run is told to go on past it and the bench's checks at the
ports judge it.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - bench at ``d32550a``
     - bench at ``95c171c``, four and eight paths
   * - ``bench-bad-hold``
     - ``bench_backlog_hold_removed.patch``: a carry no longer sets the hold
     - FAIL, 16 small vectors beside the head, 9 descriptors missing
     - FAIL, the same, with the rebuilt backlog at 2,048 to 2,055 for 17 edges
   * - ``bench-bad-window``
     - ``bench_backlog_reopen_gap_5.patch``: reopen gap 5 in place of 8
     - PASS
     - FAIL, rebuilt backlog peaks at 1,018
   * - ``bench-bad-maxima``
     - ``bench_one_maximum_per_ack.patch``: only the lowest path with a new SACK candidate moves its maximum
     - FAIL in all twelve runs (four paths)
     - FAIL in ``all_maxima``, 1 descriptor taken of 3 (four paths) or 7 (eight paths)

.. code-block:: text

   bench-bad-hold: PASS, the bench refused the case
       BENCH FAIL backpressure at 9424000 ps, edge 7540: cancelled backlog: 16 small vectors accepted while the head held its entry, room for 7
   bench-bad-window: PASS, the bench refused the case
       BENCH FAIL backpressure at 9459000 ps, edge 7568: cancelled backlog: the backlog rebuilt from the ports peaked at 1018, not past 2055
   bench-bad-maxima: PASS, the bench refused the case
       BENCH FAIL all_maxima at 5673000 ps, edge 4539: all maxima, second acknowledgment: descriptor 0 is descriptor conn 70 psn 921734 path 0 session 1, expected descriptor conn 70 psn 921720 path 2 session 1

Cost and sign-off
-----------------

The rebuilt count adds no cycles to ``backpressure``. The new case adds 464 cycles to ``latency`` with
``wrap_window`` at four paths (23,130 to 23,594) and 1,328 at eight (28,074 to 29,402), most of them register writes
of the loss distances. No test item was added.

Both release runs of commit ``ffb7a5b`` (run record Release 1.1) judged the bench with these cases:

.. list-table::
   :header-rows: 1

   * - design
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - released block
     - PASS, 12 of 12 runs
     - 100%, 99.3%
     - 100%, 100%
   * - eight-path derivative
     - PASS, 12 of 12 runs
     - 100%, 99.3%
     - 100%, 100%

Not checked
-----------

The rebuilt backlog assumes that ``rtx_ready`` stays high, so that a pick reaches the port two edges later. It would
count a pick that an open discards before the port as still waiting, which does not happen in this case. Before the
fix the ``bench_one_maximum_per_ack`` input was already refused by every run of the bench, so that bad case shows that
the new case works, not that it adds to what the bench catches. The bad cases build the bench three more times per
design, about three minutes each since the bench stands in one process per run (commit ``fb647f3``), and are not part
of CI or of ``make signoff``.
