Release 1.2
===========

Release 1.2 is the eight-path derivative after its first ECO, which adds the counter ``ACK_DUPLICATE`` at 0x0138 on
the derivative's routed layout of release 1.1 (run record First ECO of the eight-path derivative). The released
block and the derivative of release 1.1 are unchanged. The release run is that of commit ``3408a8d``, tag ``v1.2``.

The run
-------

From a fresh clone of ``3408a8d`` with an empty build folder, ``make signoff-8path-eco1 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=10`` rebuilt the derivative from its frozen sources, synthesized the patched sources, applied the ECO to
the derivative's routed layout, wrote the GDS, ran the project's own scripts and the hand-off views, and ran the whole
sign-off with the release bars:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 678 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tx_scoreboard_8path_eco1: 32 passed; not applicable: antenna, levels
   rc 0 after 4354 s

The run took 4,354 s on 10 cores with the machine otherwise idle, its process tree peaking at 22.4 GB: the rebuild of
the derivative, the ECO's synthesis, patch and layout stages and the own checks took about 9 minutes, and the longest
checks were mutants (2,293 s), routing (2,278 s), ir (2,244 s), drc (2,230 s) and gatesim (2,170 s), side by side. The
planted faults took 678 s. Every recorded figure lay within 2% of the row that the whole run of ``5f9d3b7`` wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - setup ``func`` SS, TT, FF
     - +142.0, +309.4, +380.5 ps
   * - setup ``shift`` SS, TT, FF
     - +953.0, +1057.7, +1113.7 ps
   * - hold, ``func`` and ``shift`` alike, SS, TT, FF
     - +32.1, +19.7, +8.3 ps
   * - cells added, moved, removed, resized; nets routed again
     - 707, 0, 326, 0; 2,578 (targets at most 1,200, 0 and at most 5,000)
   * - static IR drop at SS
     - VDD 1.32% (8.31 mV), VSS 1.03% (6.49 mV)
   * - power on the workload at SS
     - 62.79 mW, macros 53.32 mW
   * - ``core_clk`` at SS
     - 346.4 ps mean insertion, 39.9 ps skew, port registers within 20.3 ps; clock slew 55.1 ps at TT
   * - DRC, LVS
     - 0 violations on 56 of 276 windows, 60,672 stock markers not judged; LVS pass
   * - bench, coverage, mutants
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
   * - cells
     - 58,100 in the patched synthesis, 72,882 placed, 57.38% utilization

Earlier releases
----------------

In the same clone, ``make VARIANT= PNR_HOOKS= flow-final`` rebuilt the released block, and the derivative was rebuilt
as the ECO's start. Both designs' DEF and GDS equal those of the release 1.1 runs of ``ffb7a5b``
(``scripts/gds_digest.py --check runs/release_digests.txt``), so releases 1.0 and 1.1 still build to their layouts, and
their whole sign-off was not run again:

.. code-block:: text

   digest: build/flow/final.def equals the release's
   digest: build/flow/final.gds equals the release's
   digest: build/8path/flow/final.def equals the release's
   digest: build/8path/flow/final.gds equals the release's
   digest: PASS, 4 files equal the releases'

The ECO's final DEF and GDS in the clone equal those of the working build that the whole sign-off of ``5f9d3b7`` read
(SHA-256 ``110127ae...`` of the DEF, ``81c88120...`` of the GDS without time stamps).
