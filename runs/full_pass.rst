First full pass to GDS and sign-off
===================================

``make flow-final`` at commit ``0eb0e0c`` took the placed design through the clock tree, routing on M2 to M7, fill,
the GDS and the final timing of both modes, in about five minutes on eight threads. The whole sign-off then ran on it
with ``--record``.

Clock tree
----------

The first draft took the macros' clock pins off the tree and hung them on a far leaf. Hold at the macro inputs fell
to -627 ps and hold repair stopped at its cap of 13,273 buffers. Hanging each macro on a copy of the nearest ungated
leaf made them 64 to 104 ps late, because every register in the macro channels sits behind a clock gate and the nearest
ungated leaf is 57 to 107 um away. Left as plain sinks of ``core_clk``, the macros arrive within 10 ps of the register
mean, so they stay there.

Built below taps on the trunk, the tree gave separate, unbalanced trees, with taps 61 to 127 ps apart. Built from the
root with the trunk held, it balances everything. One split level (four trunk buffers) gives a mean arrival of 323 ps
at SS, against 386 ps with two.

.. list-table::
   :header-rows: 1

   * - sinks at SS
     - count
     - mean arrival (ps)
     - spread (ps)
   * - ``core_clk`` flops
     - 11,968
     - 322.8
     - 30.1
   * - port registers
     - 427
     - 320.1
     - 13.8
   * - macros
     - 18 pins
     - 325.7
     - 20.0
   * - ``reg_clk`` flops
     - 89
     - 58.5
     - 1.4

Hold
----

At a hold margin of 0 the FF corner missed by 1.3 ps on a scan path. A margin of 5 ps gave +4.4 ps, and a round of hold
repair on extracted wires after routing took it to +6.7 ps for 1,167 buffers. A margin of 10 ps cost about 900 more
buffers and gave less, because the global-route estimate differs from extraction. The hold delay cells were freed for
hold repair, which cut its buffers from 3,229 to 2,333.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - grid
     - M7 share
     - VDD drop
   * - a sixth of M7 for each rail
     - 33%
     - 3.12%
   * - and three wide M5 strap pairs over each macro
     - 33%
     - 2.86%
   * - and an M7 pitch of 2.816 um
     - 49%
     - 2.05%
   * - M7 pitch 2.56 um (kept)
     - 54%
     - 1.94%

The drop is worst at ``u_tag0_lo``. Sign-off adds the 2 mW that the specification gives each macro to the 4.45 mW of
its timing view, so each macro draws 6.45 mW, which the plan's estimate did not count.

Sign-off fixes
--------------

The first sign-off run on this layout found two faults of the flow and one of the technology:

* The 546 nets of the ``scan_en`` tree had the names of their buffers and got no parasitics in sign-off's extraction.
  They were renamed.
* 72 ports had no buffer of their own. Every switching port now gets one.
* The router's rule check stopped with ``[ERROR DRT-0233] V9 does not have any vias``, because the derived technology
  kept V9 above M7. V9 and the pad layer, which only M9 reaches, are now removed with it.

Before the last fix the whole run gave SIGNOFF FAIL, 27 checks passed, with routing (the V9 error) and record (no
recorded figures yet) failing.

Sign-off
--------

``signoff run signoff/tx_scoreboard.toml -j 7 --record`` on the rebuilt layout, in 29 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  corners      14 of 14 items passed, 334 s
    PASS  crossings    7 of 7 items passed, 453 s
    PASS  macros       7 of 7 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 594 s
    PASS  routing      6 of 6 items passed, 733 s
    PASS  bench        16 of 16 items passed, 1064 s
    PASS  clocks       16 of 16 items passed, 1216 s
    PASS  exceptions   3 of 3 items passed, 1216 s
    PASS  constrained  19 of 19 items passed, 1216 s
    PASS  sdc          21 of 21 items passed, 1217 s
    PASS  coverage     3 of 3 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  gatesim      24 of 24 items passed, 1604 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  power        4 of 4 items passed, 1643 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tx_scoreboard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - setup slack at SS / TT / FF (ps)
     - +63.0 / +239.9 / +334.3
     - +961.4 / +1063.7 / +1117.7
   * - hold slack at SS / TT / FF (ps)
     - +30.3 / +15.4 / +6.4
     - +30.3 / +15.4 / +6.4

Other figures: clock latency 323.4 ps, clock skew 29.6 ps, port skew 12.8 ps, clock slew 32.0 ps, static drop 12.2 mV
(1.94%) on VDD, power 66.3 mW of which the macros take 58.0 mW, 0 router violations, 460,430 um of signal wire, final
utilization 56.3%. The sign-off's own notes say what it left out: DRC ran on 47 of the die's 231 windows, and 47,966
markers in 13 rules that stock blocks also break were not judged; paths through the register-file macros rest on its
typical-only view, and its power is the view's and the budget's, so those figures are estimates; 7 of 37,576 compare
points of the RTL check rest on random cycles. The project's own scripts passed on the same layout: the stack check,
the layout figures (SLVT 3.8%), the scan shift through all sixteen chains and the four-state bench.
