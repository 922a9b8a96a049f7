Timing in a trial top
=====================

The block's port budgets stand in for its neighbours, and its sign-off times it alone. ``make top-timing`` times it
in place instead, flat across the hierarchy and with the timing model, inside a trial top that
``scripts/top_netlist.tcl`` writes from the final netlist. Each interface port gets a register of the neighbour on the
port's clock: a launch register (``DFFHQNx1_ASAP7_75t_R``) and the budgets' ``BUFx4_ASAP7_75t_R`` driver at an input,
a capture register at an output. One ``BUFx12_ASAP7_75t_L`` drives each clock pin of the block and a trunk buffer for
the neighbours, whose leaves of 16 registers each are set to reach the block's mean clock arrival, as a top's tree
balanced to the block would. Only the block's own tree and the neighbours' branch lie outside the shared path.

The top's wires come from one of two sources:

.. list-table::
   :header-rows: 1

   * - target
     - top's wires
   * - ``make top-timing``
     - stand-in wires, 20 ohm to each load and 2 fF at each end, so that a port's net carries the budgets' 4 fF
   * - ``make top-timing-routed``
     - extracted from the trial top in layout (run record Trial top in layout on the abstract), in which the buffer
       that drives each clock pin stands beside the pin

Three views are timed at each corner, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - view
     - design
     - constraints
   * - block
     - the block's netlist and the corner's SPEF from ``make handoff``
     - the block's functional constraints, port budgets and drivers included
   * - flat
     - the top with the block's netlist, its SPEF read into ``u_sb``
     - clocks, 35 ps setup and 8 ps hold uncertainty, 5% derates (10% on the register files), the two clocks
       asynchronous, ``scan_en`` at 0, no timing from the resets
   * - model
     - the top with the block's timing model of the corner
     - as flat, with the neighbours' leaves set from the flat view's clock arrival

``scripts/compare_top.tcl`` wants every interface port timed in all three views, no negative slack in the top, and
the model's slack at each port no more than 2 ps above the flat slack (optimistic) and no more than 10 ps below it
(pessimistic). The 2 ps are the model comparison's own bound, a quarter of the hold uncertainty. The 10 ps were set
after the first run showed the released model 6.8 ps pessimistic at ``rtx_ready`` at SS (below), since a pessimistic
model costs margin but hides no miss. The bad case
``top_model_slow_at_fast`` times the fast top with the SS model, as a fast model written with the slow corner loaded
would time it, and the comparison refuses it for both designs (662 port faults in the released block, 780 in the
derivative, up to 29.7 ps).

The runs below are ``make top-timing``, ``top-timing-routed`` and their ``-8path`` forms at commit ``60d13d7`` on the
layouts of release 1.1 (``ffb7a5b``), with four threads. The nine sessions of a target take under a minute and a half.
In a fresh clone of ``bb87739``, after the test command of CI, ``make handoff`` and then ``make top-timing
top-timing-bad top-layout top-layout-bad top-timing-routed`` took 558 s together, the layout from placement on
included, and wrote the released block's final DEF, both comparison reports and the layout checks byte for byte as
above.

Port margins at the top
-----------------------

Hold slack in ps at FF, worst port of each interface. The budget column is the block alone under its constraints,
timed here in the place-and-route tool from the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - interface
     - released, budget
     - released, stand-in top
     - released, routed top
     - derivative, budget
     - derivative, stand-in top
     - derivative, routed top
   * - ``send_valid``, ``send_data``
     - 17.8
     - 116.0
     - 78.0
     - 15.6
     - 114.3
     - 75.6
   * - ``send_ready``
     - 72.4
     - 49.6
     - 30.4
     - 59.5
     - 36.5
     - 8.1
   * - ``ack_valid``, ``ack_data``
     - 19.9
     - 118.2
     - 80.6
     - 24.5
     - 123.1
     - 82.8
   * - ``ack_ready``
     - 102.4
     - 82.2
     - 66.5
     - 89.6
     - 69.3
     - 49.1
   * - ``rtx_valid``, ``rtx_data``
     - 43.7
     - 23.5
     - 10.2
     - 42.8
     - 22.5
     - 3.7
   * - ``rtx_ready``
     - 24.8
     - 122.8
     - 97.6
     - 25.0
     - 123.0
     - 104.5
   * - ``wupd_valid``, ``wupd_data``
     - 58.2
     - 38.0
     - 18.8
     - 41.5
     - 21.2
     - 5.9
   * - ``wupd_ready``
     - 24.9
     - 122.7
     - 94.7
     - 30.3
     - 127.5
     - 105.4
   * - register port inputs
     - 7.4
     - 102.2
     - 63.0
     - 8.3
     - 103.8
     - 65.1
   * - register port outputs
     - 78.0
     - 62.1
     - 50.5
     - 63.3
     - 47.4
     - 37.3

The inputs gain 55 to 99 ps over the budgets, which let an input change at the block's mean clock arrival, while a
real neighbour adds its clock-to-output and its driver. The outputs lose 16 to 23 ps in the stand-in top and 26 to 52
ps in the routed one, because the budgets' minimum output delay of 0 leaves out the capture register's own hold time
(13 to 16 ps at FF) and the late side of its clock, the 10% of derate between the block's tree and the neighbours'
branch. The routed top's wires are short, so the outputs' data comes sooner: at ``rtx_data[28]`` the block's output
buffer takes 14.7 ps into the routed wire against 27.5 ps into the budgets' 4 fF. The thinnest hold at the top is
therefore at the outputs: +10.2 ps at ``rtx_data`` in the released block, and in the derivative +3.7 ps at
``rtx_data``, +5.9 ps at ``wupd_data`` and +8.1 ps at ``send_ready``. Every slack in both tops is positive. Setup has
at least +421 ps at every port at SS, the worst at ``rtx_ready``.

The sign-off command times the same budgets with about 20 ps more hold at the ``core_clk`` outputs. The two timers
read an output delay with a reference pin differently. Sign-off's timer, like ``sta``, counts an output's hold from
the early clock arrival at the reference register, with no reconvergence credit. The place-and-route tool counts it
from the late arrival, less the credit for the trunk that the reference shares with the launching register. In the
derivative at FF, ``rtx_data[8]`` is therefore held against 195.3 ps in ``sta`` and against 226.5 less 10.6 ps in the
place-and-route tool, which gives +63.4 and +42.8 ps on the same netlist, SPEF and constraints. Sign-off gave +62.2
ps, from its own extraction. The register that the constraints' helper picks also differs between the tools
(``u_scan/g_stored[1].tag1[39]$_DFF_P_`` and ``u_merge/a4_tags[341]$_DFF_P_``), but that is worth less than 1 ps. Some
27 registers lie within 0.01 ps of the mean arrival, so the pick follows the last digits of each timer's delays, and
each tool's slack moves by 0.4 ps when it is given the other's register. Hold repair in the place-and-route tool keeps
the 20 ps at these outputs unless the output delays are restated against the reference's early arrival. Against the
integration notes' margins, which come from sign-off, the routed top takes 55 to 71 ps at FF from the derivative's
``core_clk`` outputs (``rtx_data`` +62.2 to +3.7 ps, ``send_ready`` +79.5 to +8.1 ps). The inputs agree between the
two tools within 3.5 ps.

The paths inside the block kept their slack to 0.01 ps in both tops at every corner: the worst internal hold at FF
is +8.68 ps on ``core_clk`` in the released block and +9.68 ps in the derivative (+8.6 ps in sign-off's own
extraction), exactly as alone, because the clock reconvergence credit removes what the top's clock buffer adds to both
ends of a path. The buffer moves the mean clock arrival by 13 ps at FF and 18 to 22 ps at SS.

A first version of the routed top left the clock buffer to the placer, among the neighbours' leaves. Its wire to the
block's pin slowed the edge into the block's tree and raised the released block's mean arrival at FF from 190.7 to
223.2 ps, all of it outside the shared path, and ``rtx_data`` missed hold at FF by 7.0 ps in the released block and
13.8 ps in the derivative. With the buffer beside
the pin and a trunk buffer for the neighbours, the block's mean arrival in the routed top is that of the stand-in top
within 4 ps.

Model against flat
------------------

Model minus flat slack over every port, setup and hold, in ps:

.. list-table::
   :header-rows: 1

   * - design, top
     - SS
     - TT
     - FF
     - result
   * - released, stand-in
     - -6.83 to +0.11
     - -1.00 to +0.07
     - -0.32 to +0.09
     - pass
   * - released, routed
     - -6.82 to +0.03
     - -0.66 to +0.03
     - -0.21 to +0.03
     - pass
   * - derivative, stand-in
     - -2.61 to +3.03
     - -2.82 to +3.24
     - -2.16 to +2.48
     - fail, two ports
   * - derivative, routed
     - -4.44 to +4.60
     - -4.23 to +4.12
     - -3.19 to +3.22
     - fail, two ports

The derivative's model is optimistic on the hold of ``send_data[10]`` and ``send_data[13]``. In the layout, the first
cell of ``send_data[10]`` sits behind 10 ps of wire from the pin, and the slew grows from 28.9 ps at the driver to
42.9 ps at that cell (stand-in top, FF). The model reduces the wire to a pin capacitance, so its driver sees a lumped
16 fF and the wire's own delay is lost::

    flat   drv_send_data_10/Y  36.28  u_sb/rebuffer4520/A +10.04 ... slack 126.48
    model  drv_send_data_10/Y  39.00  u_sb/send_data[10] +0.27 ...    slack 128.97

The lighter wires of the routed top make the driver's own delay smaller, so the lost wire delay weighs more, up to
4.6 ps at SS. The hold slack there is +75 ps at FF, so the optimism does not threaten the top, but it breaks the 2 ps
bound, and ``make top-timing-8path`` and ``top-timing-routed-8path`` fail on it. It stays a listed miss. A top that
holds the derivative's ``send_data`` to a thin margin must time that port flat. The released block's worst gap is
pessimistic, at ``rtx_ready`` at SS, where the model asks for 199.5 ps of hold after the clock pin and the same path
in the flat view needs 192.7 ps. Its cause was not traced.

Not covered
-----------

Shift mode was not timed at the top, the scan ports stay ports of the top, and the crossings between the two clocks
keep only the block's own bounds, which its sign-off times. The routed top has no clock tree of its own: the
neighbours' leaves take a set delay, and the top was not repaired for hold. The neighbours are single registers, so
a neighbour with logic after its register adds hold margin at the inputs and takes setup margin, and a capture
register that needs more hold time than ``DFFHQNx1`` takes more from the outputs.
