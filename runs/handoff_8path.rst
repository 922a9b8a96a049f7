Hand-off views of the eight-path derivative
===========================================

The derivative's final layout of commit ``d32550a`` was taken as built, and ``make flow-final-8path`` found every
stage's inputs unchanged and redid only the two final timing reports (45 s). ``make handoff-8path`` at commit
``ca00fb4`` then wrote every view from ``build/8path/flow`` into ``build/8path/handoff`` in 181 s on four threads, and
every check passed. ``make handoff-update-8path`` copied the text views to ``handoff/8path/`` (commit ``31eae96``),
where none of the released block's ``[[rebuilt]]`` wildcards reaches them.

The views are written by the released block's scripts. The hand-off make include now names the target in each view's
header (``make handoff`` or ``make handoff-8path``) and copies a variant's views to a folder of its own. ``make
handoff`` on the released block's rebuilt layout still wrote its seven text views byte for byte as committed, and
``signoff run signoff/tx_scoreboard.toml --only rebuilt`` passed 7 of 7 items.

Abstract
--------

::

    PASS outline: 224.640 x 112.320 um, as the DEF's die
    PASS pins: 435 signal pins equal to the DEF's, each on its edge, layer and place in the pin order file
    PASS layers: obstructions on M1 M2 M3 M4 M5 M6 M7, the layers the DEF wires, none over a pin, nothing above M7
    PASS straps: pins at both ends of 87 VSS and 86 VDD straps, 0.544 um wide, on the pitch and offset of the straps line

The bad case ``handoff_lef_moved_pin`` moves ``send_valid``, which the derivative places where the released block
does, and the check refuses it::

    FAIL pins: 2 faults: send_valid differs from the DEF: M5 at 2.880 0.000 2.904 0.084; send_valid lies at 2.892 um, not 4.032

Timing models
-------------

Each corner was written in a session of its own (``model_SS``, ``model_TT`` and ``model_FF``, 27 s, 21 s and 37 s),
and each session's log shows only that corner's 15 cell libraries read. The constraints came from the copy without the
``set_driving_cell`` line. The comparison with the block at each corner, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - figure
     - block
     - model
     - largest difference
   * - SS
     - send and acknowledge inputs
     - setup, hold
     - -23.7, 253.9
     - -23.7, 253.9
     - 0.00
   * - SS
     - ready, retransmit and window-update outputs
     - late, early
     - 908.6, 505.6
     - 908.7, 505.1
     - 0.60
   * - TT
     - send and acknowledge inputs
     - setup, hold
     - -39.8, 199.8
     - -39.8, 199.8
     - 0.00
   * - TT
     - ready, retransmit and window-update outputs
     - late, early
     - 640.0, 362.3
     - 640.4, 362.0
     - 0.60
   * - FF
     - send and acknowledge inputs
     - setup, hold
     - -49.9, 169.8
     - -49.9, 169.8
     - 0.00
   * - FF
     - ready, retransmit and window-update outputs
     - late, early
     - 487.6, 280.2
     - 487.6, 279.9
     - 0.27

Each row gives the worst figure of its ports: the longest setup, hold and late time, and the shortest early time. A model may differ
from the block by 2 ps at any port. The bad case ``handoff_model_swapped_corner``, the FF figures offered as SS, is
refused by up to 84 ps.

Scan chains
-----------

The description has 16 chains and 13,790 flops: six chains of 914 flops and nine of 913 on ``core_clk``, and chain 15
on ``reg_clk`` with 89. The scan shift simulation of the final netlist passed on all 16 chains, and the description
agrees with it::

    scan description: PASS: 16 chains agree with the shift simulation in domain, ports, length and sense

The bad case ``handoff_scan_length`` gives chain 3 a length of 100 and is refused.

Sign-off
--------

On the same layout and commit ``31eae96``, each run with four jobs and its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``--only rebuilt``
     - 7 of 7 views equal to the ones just built
     - 3 s
   * - ``--only parasitics,corners,slack,clocks``
     - all passed: setup +104.2 ps at SS and hold +7.7 ps at FF in ``func``, port registers of ``core_clk`` within
       10.7 ps of their mean at SS
     - 34 min
   * - ``--only power,ir``
     - both passed: 62.97 mW at SS on the workload, 53.32 mW of it in the twelve macros (an estimate, from their
       typical-only view); static drop 1.32% (8.32 mV) on VDD and 1.03% on VSS
     - 53 min

The integration notes of the eight-path derivative took their port margins, clock figures and power from these
runs until the layout of ``1eb9524``.

Views of the layout of ``1eb9524``
----------------------------------

Commit ``1eb9524`` repairs setup to 130 ps and hold to 6 ps on the same floorplan, which adds repair cells but leaves
the outline, pins and grid as they were. ``make handoff-8path`` wrote every view again from that layout, every check
passed, and ``make handoff-update-8path`` copied the text views to ``handoff/8path/`` (commit ``636322f``). Against
``31eae96``::

    handoff/8path/tx_scoreboard_FF.lib    | 37368 ++++++++++++++++----------------
    handoff/8path/tx_scoreboard_SS.lib    | 34846 ++++++++++++++---------------
    handoff/8path/tx_scoreboard_TT.lib    | 36704 +++++++++++++++----------------
    handoff/8path/tx_scoreboard_func.sdc  |  1724 +-
    handoff/8path/tx_scoreboard_scan.txt  |    18 +-
    handoff/8path/tx_scoreboard_shift.sdc |  1724 +-
    6 files changed, 56217 insertions(+), 56167 deletions(-)

The abstract is unchanged. In both constraint files only the ``-reference_pin`` of the port budgets moved, to the
registers now nearest the mean insertion (``u_scan/g_stored[0].tag1[44]$_DFF_P_/CLK`` on ``core_clk`` and
``u_reg/reg_rdata[18]$_SDFFE_PP0P_/CLK`` on ``reg_clk``). The scan description changed only in the inversion counts
of chains 3 to 10 and 13, each by an even number, so every chain keeps its length and sense. The models moved with
the repair, and their comparison with the block still passed at every corner, with the largest difference in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``31eae96``
     - ``636322f``
   * - SS
     - 0.60
     - 0.57
   * - TT
     - 0.60
     - 0.84, the late time of ``ack_ready`` (514.8 in the block, 515.6 in the model)
   * - FF
     - 0.27
     - 0.33

The send and acknowledge inputs still agree to 0.00 ps at every corner. Those figures came from a comparison that
skipped the bus bits (its port groups were patterns such as ``send_data[*]``, whose brackets form a character class).
With every bit compared (commit ``2218d04``, ``make handoff-model-compare-8path`` at ``a33544c`` on the layout of
``1eb9524``) the largest differences are unchanged: 0.57 ps at SS, 0.84 ps at TT and 0.33 ps at FF, each the late
time of ``ack_ready``, and the inputs agree within 0.01 ps. The integration notes of the eight-path
derivative now take their port margins, power and static drop from the sign-off run at commit ``1eb9524``. They keep
the clock insertion figures of ``31eae96`` until that run writes its own.

Not run
-------

No top was built on the abstract and the models. No ``--only rebuilt`` run has compared the views of ``636322f``
with a build yet, because the configuration at ``1eb9524`` lists no ``[[rebuilt]]`` view. They are byte for byte the
views in ``build/8path/handoff`` that the checks above passed on. The derivative's whole sign-off is running again at
commit ``1eb9524`` and had given no verdict when this record was written.
