Timing in a trial top
=====================

The block's port budgets stand in for its neighbours, and its sign-off times it alone. ``make top-timing`` times it
in place instead, inside a trial top that ``scripts/top_netlist.tcl`` writes from the final netlist. Each interface
port gets a register of the neighbour on the port's clock: a launch register (``DFFHQNx1_ASAP7_75t_R``) and the
budgets' ``BUFx4_ASAP7_75t_R`` driver at an input, a capture register at an output. The neighbours hang on clock
leaves of 16 registers, whose delay is set to the block's mean clock arrival at that corner, as a top's tree balanced
to the block would give. A ``BUFx12_ASAP7_75t_L`` leaf drives each clock pin of the block. Every net of the top gets a
stand-in wire (20 ohm to each load, 2 fF at each end), so that a port's net carries the budgets' 4 fF.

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
     - as flat, with the neighbours' leaves at the flat view's clock arrival

``scripts/compare_top.tcl`` wants every interface port timed in all three views, no negative slack in the top, and
the model's slack at each port no more than 2 ps above the flat slack (optimistic) and no more than 10 ps below it
(pessimistic). The 2 ps are the model comparison's own bound, a quarter of the hold uncertainty. The bad case
``top_model_slow_at_fast`` times the fast top with the SS model, as a fast model written with the slow corner loaded
would time it, and the comparison refuses it for both designs (662 port faults in the released block, 780 in the
derivative, up to 29.8 ps).

The runs below are ``make top-timing`` and ``make top-timing-8path`` at commit ``5696b98`` on the layouts of release
1.1 (``ffb7a5b``), with four threads. The nine sessions, one after the other, took 53 s for the released block and
58 s for the derivative.

Port margins at the top
-----------------------

Hold slack in ps at FF, worst port of each interface. The budget column is the block alone under its constraints,
timed here in the place-and-route tool from the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - interface
     - released, budget
     - released, top
     - derivative, budget
     - derivative, top
   * - ``send_valid``, ``send_data``
     - 17.8
     - 115.1
     - 15.6
     - 113.3
   * - ``send_ready``
     - 72.4
     - 48.6
     - 59.5
     - 35.5
   * - ``ack_valid``, ``ack_data``
     - 31.8
     - 129.1
     - 24.5
     - 122.1
   * - ``ack_ready``
     - 102.4
     - 81.2
     - 89.6
     - 68.3
   * - ``rtx_valid``, ``rtx_data``
     - 43.7
     - 22.5
     - 42.8
     - 21.5
   * - ``rtx_ready``
     - 24.8
     - 121.8
     - 25.0
     - 122.0
   * - ``wupd_valid``, ``wupd_data``
     - 58.2
     - 37.0
     - 41.5
     - 20.2
   * - ``wupd_ready``
     - 24.9
     - 121.8
     - 30.3
     - 126.5
   * - register port inputs
     - 7.4
     - 101.1
     - 8.3
     - 102.6
   * - register port outputs
     - 78.0
     - 60.9
     - 63.3
     - 46.1

Every input gains 94 to 98 ps at FF (212 to 221 ps at SS). The budgets let an input change at the block's mean clock
arrival, while a real neighbour adds its clock-to-output and its driver. Every output loses 17 to 24 ps at FF (41 to
50 ps at SS), because the budgets' minimum output delay of 0 leaves out the capture register's own hold time (16 ps
at FF) and the late side of its clock. The thinnest hold in the top is therefore at an output, +22.5 ps at
``rtx_data`` in the released block and +20.2 ps at ``wupd_data`` in the derivative, and the register port's +7.4 ps
becomes +101.1 ps. Setup has at least +419 ps at every port at SS in both designs, the worst at ``rtx_ready``.

The sign-off command times the same budgets with about 20 ps more hold at the ``core_clk`` outputs. The budgets
count from the register nearest the mean clock arrival, and the constraints' helper picks a different one in each
tool at FF. In the derivative, the place-and-route tool takes ``u_merge/a4_tags[341]$_DFF_P_`` (late arrival
226.5 ps) and the timer that sign-off runs takes ``u_scan/g_stored[1].tag1[39]$_DFF_P_`` (195.3 ps), which gives
+42.8 and +63.4 ps at ``rtx_data[8]``. Against the integration notes' margins, which come from sign-off, the top takes
about 40 ps at FF from every ``core_clk`` output of the derivative (``rtx_data`` +62.2 to +21.5 ps, ``wupd_data``
+60.9 to +20.2 ps, ``send_ready`` +79.5 to +35.5 ps, ``ack_ready`` +107.7 to +68.3 ps) and gives about 97 ps to
every input. The inputs agree between the two tools within 3.5 ps.

The paths inside the block kept their slack to 0.01 ps at every corner. In the top, the worst internal hold at FF is
+8.68 ps on ``core_clk`` in the released block and +9.68 ps in the derivative (+8.6 ps in sign-off's own
extraction), exactly as alone, because the clock
reconvergence credit removes what the top's clock leaf adds to both ends of a path. The top's leaf moves the mean
clock arrival by 12 ps at FF and 19 ps at SS.

Model against flat
------------------

.. list-table::
   :header-rows: 1

   * - design
     - corner
     - model minus flat, ps
     - result
   * - released
     - SS
     - -6.82 to +0.12
     - pass
   * - released
     - TT
     - -1.07 to +0.08
     - pass
   * - released
     - FF
     - -0.31 to +0.10
     - pass
   * - derivative
     - SS
     - -2.61 to +3.03
     - fail, two ports
   * - derivative
     - TT
     - -2.81 to +3.23
     - fail, two ports
   * - derivative
     - FF
     - -2.18 to +2.49
     - fail, one port

The derivative's model is optimistic on the hold of ``send_data[10]`` (3.03, 3.23 and 2.49 ps) and ``send_data[13]``
(2.36 and 2.50 ps at SS and TT). In the layout, the first cell of ``send_data[10]`` sits behind 10 ps of wire from the
pin, and the slew grows from 28.9 ps at the driver to 42.9 ps at that cell. The model reduces the wire to a pin
capacitance, so its driver sees a lumped 16 fF and the wire's own delay is lost::

    flat   drv_send_data_10/Y  36.28  u_sb/rebuffer4520/A +10.04 ... slack 126.48
    model  drv_send_data_10/Y  39.00  u_sb/send_data[10] +0.27 ...    slack 128.97

The hold slack there is +126 ps at FF, so the optimism does not threaten the top, but it breaks the 2 ps bound and
``make top-timing-8path`` fails on it. It stays a listed miss. A top that holds the derivative's ``send_data`` to a
thin margin must time that port flat. The released block's worst gap is pessimistic, at ``rtx_ready`` at SS, where the
model asks for 199.5 ps of hold after the clock pin and the same path in the flat view needs 192.7 ps. Its cause was
not traced.

Not covered
-----------

The top is a netlist with stand-in wires, not a layout: its wires were not routed, and the abstract was not placed.
Shift mode was not timed at the top, the scan ports stay ports of the top, and the crossings between the two clocks
keep only the block's own bounds, which its sign-off times. The neighbours are single registers, so a neighbour with
logic after its register adds hold margin at the inputs and takes setup margin, and a neighbour whose capture register
needs more hold time than ``DFFHQNx1`` takes more from the outputs.
