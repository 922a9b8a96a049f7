Whole sign-off of the eight-path derivative
===========================================

``make signoff-8path SIGNOFF_FLAGS=--record`` ran on the layout of commit ``1eb9524``, the derivative with the M5
strips in its pin columns and its setup and hold repaired to 130 and 6 ps (run record Routing margin at the macro pins
of the eight-path derivative). The project's own scripts ran first (stack check, layout figures, pictures, scan shift
through all 16 chains with its bad case, the four-state bench), then the sign-off command with ``-j 8``. The machine
has 15 cores and 47 GiB. Two other runs of the sign-off command on the same layout, a few flows of the routing margin
cases and, from 18:14, a CI run shared it, so the times below are those of a loaded machine.

Checks
------

SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and record were not applicable (the record check
wrote the derivative's 21 figures into ``runs/signoff.csv``, which the release bars compare with). The run took
16,943 s from ``make`` to the verdict, 4 h 42 min: about 5 minutes of the project's own scripts, 2 h 21 min of the
checks, and the planted faults until 20:11 UTC.

Every check before the planted faults passed. Times are from the start of the sign-off command (15:34 UTC), at which
each check ended.

.. list-table::
   :header-rows: 1

   * - check
     - items
     - ended at
   * - lock, placement, design, size, structure, grid
     - 2, 4, 14, 2, 6, 7
     - 0 to 127 s
   * - crossings, lvs, equiv
     - 7, 7, 6
     - 314 to 597 s
   * - electrical, parasitics, slack, corners
     - 13, 3, 36, 14
     - 636 to 654 s
   * - macros, rtl, exceptions, constrained, clocks, sdc
     - 7, 7, 3, 19, 16, 21
     - 5,087 to 6,368 s
   * - coverage, bench, gatesim
     - 3, 16, 24
     - 7,546 to 7,755 s
   * - drc, routing, power, mutants, ir
     - 3, 6, 4, 2, 2
     - 8,007 to 8,444 s
   * - goals
     - 5
     - at the end
   * - frozen, rebuilt, antenna, levels
     - not applicable (nothing frozen, no hand-off view listed at this commit, no antenna rules in the kit, no hardened
       block)
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func``
     - +153.5 ps
     - +309.8 ps
     - +381.3 ps
   * - setup slack, ``shift``
     - +962.8 ps
     - +1,063.9 ps
     - +1,117.9 ps
   * - hold slack, both modes
     - +32.4 ps
     - +19.7 ps
     - +8.6 ps

The worst setup path at SS in ``func`` is the carry of a 32-bit event counter (``u_bank/count[5][1]`` to
``count[5][31]``). The worst hold path at FF is the same in both modes, a scan path inside the aligner
(``u_align/a2_acked[126]$_DFF_P_/QN`` to the scan input of ``u_align/a2_acked[111]``), which no port reaches.

Static drop at SS is 1.32% (8.31 mV) on VDD and 1.03% (6.48 mV) on VSS, at 62.85 mW on the ``workload`` run (an
estimate, on the macros' typical view). The layout figures give 72,501 standard cells (LVT 14.5%, RVT 80.3%, SLVT
5.3%), utilization 52.02% at the start and 57.18% at the end, and ``core_clk`` insertion of 346.4 ps mean with 41.1 ps
skew at SS. The DRC deck ran on 56 of the die's 276 windows with no marker outside the 13 rules that stock blocks also
break (59,640 such markers, not judged), with the macros as black boxes.

Memory
------

The total resident memory of the run's process tree was sampled every 5 s. It peaked at 21.0 GB (15:44 UTC, with
extraction, LVS and timing of three corners at once), and stayed between 9 and 18 GB later, faults included. The
machine has 47 GiB, so two whole runs fit side by side with about 5 GB to spare, and three do not, which agrees with
the earlier loss of a routing check to memory with three runs on the machine. Start no more than two.

Planted faults
--------------

Each fault runs in its own copy of the project under ``/var/tmp``, with ``-j 2``, from 17:56 UTC, after the other
checks. Each is caught as its entry names.

.. list-table::
   :header-rows: 1

   * - fault
     - own build
     - check run
     - where the time went
   * - ``merge_loop_without_forwarding`` (``bench:run/test=same_conn``)
     - none
     - 41 min 27 s
     - verilating 41 s, compiling the bench's C++ 39 min 47 s, the twelve runs 4 s
   * - ``maximum_from_lost_slot`` (``bench:run/test=reorder``)
     - none
     - 42 min 6 s
     - verilating 34 s, compiling 40 min 32 s, the runs 4 s
   * - ``single_stage_synchronizer`` (``crossings:synchroniser/u_reg.xreq``)
     - 47 s (technology, synthesis at eight paths, netlist linked)
     - 2 min 54 s
     - the crossing check
   * - ``ack_input_budget_dropped`` (``sdc:input_delay/func``)
     - none
     - 67 min 46 s
     - extraction and timing of both modes at three corners
   * - clean copy, ``crossings``
     - none
     - 3 min 18 s
     - the crossing check
   * - clean copy, ``bench``
     - none
     - 36 min 42 s (compiling 35 min 27 s)
     - as the bench faults
   * - clean copy, ``sdc``
     - none
     - 67 min 6 s
     - as the SDC fault

The synchronizer fault's own build, which synthesizes the whole derivative again, takes under a minute, so it is not
what makes the faults slow, and it stays as it is. The time goes to compiling the testbench's C++: the simulator
inlines every task of the test sequence into one coroutine, and the two largest generated files hold functions of
278,000 and about 300,000 lines, which the compiler takes about 20 minutes each to build at ``-O1``. Every bench build
of the sign-off pays it (``bench``, ``gatesim``, ``mutants``, the power activity and each fault judged by the bench),
and it makes most of the run's time. Marking the tasks not to be inlined was tried on a copy: the simulator then
refuses them, because they read and write the testbench's own variables. Splitting the test sequence so that it
compiles in smaller functions is the next step, and is not done.

Not run
-------

The hand-off views of the derivative and their ``[[rebuilt]]`` entries came after this commit, so this run compared
none. Release 1.1 (the release bars from a fresh clone for both designs, and the tag) was not run: at the times above,
a whole run with its faults takes about four hours here, and the two release runs need one of those each, two at a
time at most.

After the run
-------------

The bench was then split into one process per run (commit ``fb647f3``), which the simulator builds in about three
minutes, and both release runs of ``ffb7a5b`` passed with the hand-off views compared (run record Release 1.1).
