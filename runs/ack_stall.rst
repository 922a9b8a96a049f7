Acknowledgment stall and the scanner backlog
============================================

The first full pass met every target but one. In the back-to-back run on one connection, ``ack_ready`` fell for a
cycle with both outputs ready in some seeds that the bench did not list. The throughput limits judge the worst bench
run that prints the figure, so every listed seed counts.

Cause
-----

The scanner buffer holds eight loss vectors, and acknowledgments reach it six to eight edges after the credit admits
them. The credit kept one entry for every acknowledgment in flight and one more, which leaves one entry for a waiting
vector, and none while the acknowledgment at A5 carries a loss. A probe of the arriving vectors in the three failing
seeds of ``same_conn`` showed the same pattern each time: a vector of two or three descriptors, and a vector of one
descriptor an edge later.

.. list-table::
   :header-rows: 1

   * - seed
     - first vector
     - next vector
     - buffer after the first
   * - 9
     - 2 descriptors, edge 1563
     - 1 descriptor, edge 1564
     - 1 vector, 7 entries free
   * - 19
     - 2 descriptors, edges 1331 and 1342
     - 1 descriptor, one edge later each
     - 1 vector, 7 entries free
   * - 40
     - 3 descriptors, edge 1432
     - 1 descriptor, edge 1433
     - 1 vector, 7 entries free

Fix
---

A larger buffer costs about 420 flops an entry. The credit was instead made to count what leaves. The scanner counts
its backlog, the descriptors still to be picked from the vectors it holds, and while that backlog is 7 or less and the
descriptor queue has 9 free entries, every held vector leaves before the vectors in flight can fill the buffer. The
credit then counts the buffer as empty. The argument and the envelope that follows from it are in the plan (Outputs,
Credits). An assertion in the scanner holds that no vector is ever refused. The change added 597 cells to ``u_scan``
in synthesis (the count of a vector's lost slots, an 11-bit backlog and its compare).

Sweeps
------

The sweeps run the bench's ``same_conn`` and ``workload`` runs with other seeds, outside CI (``make sweep``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``same_conn`` seeds that stall
     - ``workload`` seeds that stall
   * - before the change (commit ``1b71f8f``)
     - 3 of 100 (9, 19, 40), worst 0.998
     - 3 of 100 (38, 49, 53), one cycle each
   * - with the backlog (commit ``e0e5ab6``)
     - 0 of 1,000
     - 0 of 1,000
   * - with the count held past its range (``make sweep`` at commit ``437ed2c``)
     - 0 of 100, worst 1.000
     - 0 of 100, worst 1.000
   * - eight paths (``make VARIANT=8path sweep`` at commit ``c891672``)
     - 0 of 100, worst 1.000
     - 0 of 100, worst 1.000

The sweep's bad case removes the backlog term from the credit, and the sweep then fails on exactly the seeds listed
for the RTL before the change. The other runs of the bench pass unchanged on the new RTL, with the latency to the
first descriptor still 8 cycles.

At eight paths these two runs still send on paths 0 to 3 (``workload``) and 0 and 1 (``same_conn``), as in the listed
bench. A bench changed for the trial to spread both runs over all eight paths, with loss distance 3 on each, also gave
no stall in 100 seeds of each, worst 1.000. That change was not kept.

Review
------

A review of the change found that cancelled vectors could wrap the count (entered as D1 in the design review), that
the pick sat on the adder's carry path, and that the envelope was stated one descriptor too loosely. Commit
``c052a19`` holds the count long after a carry out until the buffer empties, compares both outcomes of the pick ahead
of it, and states the envelope as the backlog after a vector joins. The bench's ``case_loss_backlog`` runs that
envelope at its edge (a path drops 10 packets, no stall) and one packet beyond it (one cycle low, as predicted).

Layout
------

After the change the worst setup path at SS ran from ``wupd_ready`` into the window-update queue's clock gates, whose
clock is taken above the leaves, at +56.9 ps against +63.0 ps at the first pass. The flow now repairs setup to an 80 ps
margin (commit ``5dd86bc``), and the final layout has +108.9 ps at SS and +7.7 ps of hold at FF (run record Worst
paths of the final layout).

Review case D1 at the ports
---------------------------

The listed bench drives the review's case in ``backpressure`` (``case_cancelled_backlog``, commit ``5458874``). One
live vector of 120 descriptors is acknowledged first, then 17 long vectors whose rows are opened again once each has
joined the scanner (2,000 cancelled descriptors), then 16 vectors of one descriptor each. The count passes 2,048 and
comes back down, one pick a cycle, through 2,048 + 7 while the head still has about 50 descriptors to pick and seven
small vectors fill the buffer behind it. The case is judged at the ports only: every owed descriptor once and in order,
none of a cancelled vector, and no more than seven small vectors accepted while the head holds its entry.

For the trial the hold was removed from the scanner (the carry no longer sets it), and the patch was not kept. The
count then reads 7 at edge 7490, ``ack_ready`` rises, and the nine acknowledgments still waiting are taken in nine
cycles, so nine vectors arrive at a full buffer:

.. code-block:: text

   head done at edge 7540, 16 of 16 small vectors accepted beside it, ack_ready low in 84 cycles
   BENCH FAIL backpressure ... cancelled backlog: 16 small vectors accepted while the head held its entry, room for 7
   BENCH FAIL backpressure ... outputs not drained: 9 descriptors and 0 window updates still expected

.. list-table::
   :header-rows: 1

   * - scanner
     - small vectors beside the head
     - ``ack_ready`` low
     - descriptors missing
     - ``backpressure``
   * - count held (committed RTL), four and eight paths
     - 7
     - 102 cycles
     - none
     - PASS
   * - hold removed, four and eight paths
     - 16
     - 84 cycles
     - 9 (rows 25 to 33)
     - FAIL

The scanner's own assertion that no vector is refused stops the RTL run at the first refused vector. The lines above
were read with the simulation told to go on past it, so that only the bench's checks at the ports judge, as in a
netlist run. The case adds about 2,500 cycles to ``backpressure`` and 80 ms in Verilator, and the bench's twelve runs
took 3.4 s at four paths and 5.6 s at eight.
