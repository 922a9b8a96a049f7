Release 1.0
===========

Release 1.0 of ``tx_scoreboard`` is commit ``fc7282f``. A fresh clone of that commit, with an empty build folder,
ran ``make signoff``: the flow to GDS, the project's own checks, the hand-off views with their checks, and then
``signoff run signoff/tx_scoreboard.toml --release``. The verdict is SIGNOFF PASS with the release bars, and nothing is
pending.

The first attempt passed ``--release`` and ``--record`` together, which the sign-off command refuses, since a release
compares its figures with the record. It stopped after the flow and the project's checks (707 s). ``make signoff
SIGNOFF_FLAGS=--release`` in the same clone then took 7,518 s on eight cores, 3,628 s of it in the planted faults::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  bench        16 of 16 items passed, 3209 s
    PASS  drc          3 of 3 items passed, 3533 s
    PASS  ir           2 of 2 items passed, 3807 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 3628 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tx_scoreboard: 31 passed; not applicable: frozen, antenna, levels

The record check found every figure equal to ``runs/signoff.csv``, which the clean-clone run of ``200e890`` wrote on
the same layout. The rebuilt layout is identical to that one in its DEF, netlist and SPEF. CI's test command passed on
``fc7282f`` in a clean clone in 2,192 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func``
     - +108.9 ps
     - +289.4 ps
     - +366.1 ps
   * - setup slack, ``shift``
     - +924.5 ps
     - +1040.7 ps
     - +1102.1 ps
   * - hold slack, both modes
     - +29.6 ps
     - +14.6 ps
     - +7.7 ps
   * - mean clock arrival of ``core_clk``
     - 297.1 ps
     - 221.7 ps
     - 179.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop at SS
     - 1.36% (8.57 mV) on VDD, 1.04% on VSS
   * - power on the workload at SS
     - 48.2 mW, 40.0 mW of it in the nine macros
   * - clock skew, port skew
     - 29.3 ps, 10.8 ps
   * - die area
     - 20,832.5 um2 (204.120 x 102.060 um)
   * - standard cells placed, utilization at the end
     - 58,481, 56.77%
   * - synthesized standard cells, registers
     - 48,888, 12,061
   * - DRC
     - 0 violations on the 47 windows of this run, 49,736 markers of the rules that stock blocks break, not judged
   * - coverage of lines and branches, mutants
     - 99.8%, 98.9%, 100%
   * - acknowledgments and send records per cycle, worst run
     - 1.000, 1.000
   * - acknowledgment to first descriptor
     - 8 cycles

Views
-----

``make handoff`` wrote every view in the run, and sign-off found the seven committed ones equal to them:

* ``handoff/tx_scoreboard.lef``, the abstract,
* ``handoff/tx_scoreboard_SS.lib``, ``_TT.lib`` and ``_FF.lib``, the timing models,
* ``handoff/tx_scoreboard_func.sdc`` and ``_shift.sdc``, the constraints for integration,
* ``handoff/tx_scoreboard_scan.txt``, the scan description.

The netlist with its scan chains, the SPEF of each corner, the pin order file and the GDS stand in
``build/handoff`` only.

Not judged
----------

The equivalence check notes that 20 of its 37,615 compare points, the bits of the scanner's backlog count, rest on
20,000 random cycles rather than a proof. The deck judged 47 of the die's 231 windows, and DRC and LVS took the macros
as black boxes. Frozen and levels had nothing to judge, and ASAP7 has no antenna rules.

After the release
-----------------

A directed case was added to the bench's ``reorder`` run after the release. It SACKs a lost packet's late original
while its descriptor is held on offer, and again after the resend on a slower path has issued its mark on its own, so
only the stored lost bit keeps the slot out of that path's maximum. ``signoff run --only bench`` passed 16 of 16 with
it, with ``bench_cycles`` still 4618. With the patch of the planted fault of a maximum from a lost slot applied, the
``reorder`` run failed in the new case::

    BENCH FAIL reorder at 549000 ps, edge 440: descriptor: unexpected descriptor conn 18 psn 4001 path 1 session 1
    BENCH FAIL reorder at 568000 ps, edge 455: late original before the resend: 1 descriptors for conn row 18 psn 4001, expected 0

The case draws more random numbers before the run's random phase, so that phase now takes another draw (6,282 cycles
in place of 5,890). Coverage and mutants were judged by CI's test command on the commit with the case, and the whole
sign-off was not run again.
