Release 1.1
===========

Release 1.1 is commit ``ffb7a5b``, tagged ``v1.1``. It adds the eight-path derivative (``tx_scoreboard_8path``,
twelve register files, outline 224.640 x 112.320 um) beside the four-path block of release 1.0, whose RTL, layout and
views are unchanged. Two fresh clones of the commit, each with an empty build folder, ran side by side on the
machine's 15 cores from 01:15 UTC:

* ``make signoff-8path SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` for the derivative,
* ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` for the released block.

Each rebuilt its design from the RTL to GDS, ran the project's own scripts (stack check, layout figures and pictures,
the scan shift through all 16 chains with its bad case, the four-state bench), wrote and checked the hand-off views,
and then ran the sign-off command with the release bars, which compare every recorded figure with
``runs/signoff.csv``. Both gave SIGNOFF PASS, with nothing pending. From 02:29 UTC a CI run of the same commit shared
the machine with their planted faults.

Verdicts
--------

Eight-path derivative::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  slack        36 of 36 items passed, 1725 s
    PASS  bench        16 of 16 items passed, 1567 s
    PASS  coverage     3 of 3 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2700 s
    PASS  mutants      2 of 2 items passed, 2876 s
    PASS  ir           2 of 2 items passed, 3132 s
    PASS  sdc          21 of 21 items passed, 3317 s
    PASS  faults       4 of 4 items passed, 9012 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tx_scoreboard_8path: 31 passed; not applicable: frozen, antenna, levels

Released block::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 997 s
    PASS  bench        16 of 16 items passed, 1646 s
    PASS  coverage     3 of 3 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  mutants      2 of 2 items passed, 2351 s
    PASS  ir           2 of 2 items passed, 2532 s
    PASS  faults       5 of 5 items passed, 3582 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tx_scoreboard: 31 passed; not applicable: frozen, antenna, levels

The derivative's record check found its 21 figures equal to those that its whole run of ``1eb9524`` wrote (run
record Whole sign-off of the eight-path derivative), and its final DEF and synthesized netlist are byte for byte those
of that run. The released block's 23 figures equal those of release 1.0. The ``rebuilt`` check of each design found
its seven committed hand-off views equal to the ones just written.

Times and memory
----------------

A check's time in the lines above is when it ended, counted from the start of the sign-off command, and that of
``faults`` is the length of the faults' phase, which starts after the other checks.

.. list-table::
   :header-rows: 1

   * - step
     - eight-path derivative
     - released block
   * - flow to GDS, own scripts and hand-off views
     - 866 s
     - 710 s
   * - checks of the sign-off command, faults aside
     - 3,317 s
     - 2,532 s
   * - planted faults
     - 9,012 s
     - 3,582 s
   * - whole run, from ``make`` to the verdict
     - 13,211 s (3 h 40 min)
     - 6,835 s (1 h 54 min)
   * - peak resident memory of the run's process tree
     - 16.6 GB
     - 15.5 GB

The machine's memory in use peaked at 28.2 GB of 47 GiB with both runs and the CI run on it. Each fault runs in a
copy of the project under ``/var/tmp``, and the command times its check there at one job.

.. list-table::
   :header-rows: 1

   * - planted fault, caught by
     - eight-path derivative
     - released block
   * - ``merge_loop_without_forwarding``, ``bench:run/test=same_conn``
     - 12 min 6 s
     - 10 min 17 s
   * - ``maximum_from_lost_slot``, ``bench:run/test=reorder``
     - 12 min 29 s
     - 10 min 4 s
   * - ``single_stage_synchronizer``, ``crossings:synchroniser/u_reg.xreq``
     - 5 min 9 s, 31 s of it the fault's own build
     - 3 min 49 s, 35 s of it the fault's own build
   * - ``ack_input_budget_dropped``, ``sdc:input_delay/func``
     - 77 min 44 s
     - 58 min 57 s
   * - ``technology_keeps_v7_via``, the technology check's own message
     - not planted
     - 4 s

The derivative's run also judged clean copies of the project for the three checks that its faults name, each in its
turn: ``crossings`` (5 min 34 s), ``bench`` (10 min 47 s) and ``sdc`` (72 min 16 s, from 03:43 to 04:55 UTC, after
the SDC fault). The released block's run judged no clean copy. The two runs of the SDC check, one after the other,
make 2 h 30 min of the derivative's 9,012 s of faults.

The bench faults now build and run the bench in about ten minutes, where the whole run of ``1eb9524`` took about 40
for each, since the testbench stands in one process per run (commit ``fb647f3``) and its C++ no longer holds one
function of about 280,000 lines. The longest fault is now the one in the constraints: its check extracts the
parasitics and times both modes at three corners, one after the other at one job, and no step of the project's own
is in it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, mode and corner
     - eight-path derivative
     - released block
   * - setup slack, ``func``, SS / TT / FF
     - +153.5 / +309.8 / +381.3 ps
     - +108.9 / +289.4 / +366.1 ps
   * - setup slack, ``shift``, SS / TT / FF
     - +962.8 / +1,063.9 / +1,117.9 ps
     - +924.5 / +1,040.7 / +1,102.1 ps
   * - hold slack, ``func`` and ``shift`` alike, SS / TT / FF
     - +32.4 / +19.7 / +8.6 ps
     - +29.6 / +14.6 / +7.7 ps
   * - static IR drop at SS, VDD and VSS
     - 1.32% (8.31 mV), 1.03% (6.48 mV)
     - 1.36% (8.57 mV), 1.04% (6.55 mV)
   * - power on the ``workload`` run at SS, of it in the macros
     - 62.85 mW, 53.32 mW
     - 48.19 mW, 40.00 mW
   * - synthesized cells, standard cells placed at the end
     - 57,800, 72,501
     - 48,888, 58,481
   * - utilization at the start and at the end
     - 52.02%, 57.18%
     - 52.48%, 56.77%
   * - SLVT share of standard cells
     - 5.3%
     - 3.4%
   * - router violations, DRC markers judged, stock markers not judged
     - 0, 0 on 56 of 276 windows, 59,640
     - 0, 0 on 47 of 231 windows, 49,736
   * - ``core_clk`` mean insertion at SS, skew, port registers from the mean
     - 346.1 ps, 39.8 ps, 20.6 ps
     - 297.1 ps, 29.3 ps, 10.8 ps
   * - coverage of lines and branches, mutants (all, control)
     - 100%, 99.3%, 100%, 100%
     - 100%, 99.3%, 100%, 100%

The worst hold path at FF is the same in both modes of each design. In the derivative it is a scan path inside the
aligner (``u_align/a2_acked[126]`` to the scan input of ``u_align/a2_acked[111]``), which no port reaches, and its
register port holds +11.8 ps at FF. In the released block it is ``reg_wdata[25]`` to ``u_reg/xwdata[25]``, on the
register port, where the neighbour's output timing decides the margin (integration notes, section Timing at the
ports). Flat timing at the NIC's top level was not run. Hold inside a block can read a few picoseconds worse there
than in the block alone, which the derivative's internal path at +8.6 ps can take, while the released block's port
path at +7.7 ps depends on the neighbour meeting its budget.

Not judged
----------

The equivalence proof of each design leaves the 20 bits of the scanner's backlog count to 20,000 random cycles (20 of
37,615 compare points in the released block, 20 of 43,240 in the derivative). The
DRC deck judged a sample of the windows of each die, and DRC and LVS took the register files as black boxes, since the
kit has no layout for them. Figures through the register files rest on their typical-only view and are estimates.
Frozen and levels had nothing to judge, and ASAP7 has no antenna rules. No top was built on the hand-off views.
