Capacitance left by the ECO
===========================

The second release run ended in ``SIGNOFF OPEN`` on electrical alone
(runs/release2.rst):

.. code-block:: text

   capacitance/func/slow: 4 pins over
     u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_DOUT[8]    0.06    0.13   -0.07 (VIOLATED)
     u_core/u_code_fetch/bank[8].u_bank/u_sram/u_macro/A_DOUT[49]   0.06    0.09   -0.02 (VIOLATED)
     u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_DOUT[56]   0.06    0.08   -0.01 (VIOLATED)
     u_core/u_code_fetch/bank[6].u_bank/men_q$_DFF_P_/Q             0.30    0.30   -0.00 (VIOLATED)

(the ECO's own report after its second round, which equals sign-off's).

Cause
-----

The pins and their loads on the ECO's database (um):

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Driver at
     - Loads at
   * - bank 7 ``A_DOUT[8]`` (MX, pins on the upper edge, outline y 1748 to 1940)
     - (2029, 1940)
     - a 4x buffer that repair_design placed at (2029, 1740), below the macro
   * - bank 8 ``A_DOUT[49]`` (R0, outline x 400 to 1185)
     - (1017, 1538)
     - the bypass multiplexer at (1197, 1536), beyond the macro's east edge
   * - bank 7 ``A_DOUT[56]``
     - (2624, 1940)
     - the bypass multiplexer at (2623, 1737), below the macro
   * - bank 6 ``men_q``
     - (769, 1483), below the west stack
     - two cells beside it and an inverter at (880, 1975) beside bank 6's pins

Each wire runs round a macro or along a stack. ``repair_design`` finds the
misses on the extracted wires (round two: 17 capacitance violations, 10 of
them the output pads' board-side pins), but it builds its repair from its
own estimate of the net, a straight line between the pins
(``EST-0027 no estimated parasitics. Using wire load models``). For bank 7's
``A_DOUT[8]`` it put its buffer at the loads' end, 200 um from the pin by
the estimate and about 400 um round the macro by the route, so the pin still
drove the detour.

Fix
---

``flow/scripts/eco.tcl`` now puts, ahead of ``repair_design`` in each round,
a 4x buffer (``sg13g2_buf_4``, 1.2 pF limit) beside each driver pin that is
over its capacitance limit on the extracted wires, which then drives all of
the net's loads. Beside a macro the buffer goes just outside the edge
nearest the pin, so the macro pin drives a few micrometres of wire. Pad pins
(judged against their ports' entries by sign-off) and clock nets (the clock
adjustments' own) are left out.

A session on the second release run's ECO database and its extracted SPEF
(both corners) ran the procedure alone and placed one buffer a pin:

.. code-block:: text

   [INFO FLW-0963] Round 1: u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_DOUT[8] over its capacitance limit, a 4x buffer at (2029.2, 1941.7) for 1 loads
   [INFO FLW-0963] Round 1: u_core/u_code_fetch/bank[8].u_bank/u_sram/u_macro/A_DOUT[49] over its capacitance limit, a 4x buffer at (1016.7, 1532.1) for 1 loads
   [INFO FLW-0963] Round 1: u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_DOUT[56] over its capacitance limit, a 4x buffer at (2623.5, 1941.7) for 1 loads
   [INFO FLW-0963] Round 1: u_core/u_code_fetch/bank[6].u_bank/men_q$_DFF_P_/Q over its capacitance limit, a 4x buffer at (769.0, 1483.6) for 3 loads

(the message number was 963 in that session and is 974 in the committed
script). That session did not legalize, route or extract; the routed result
is the third release run's, in its run record.

The changed ECO on the second release route
-------------------------------------------

The ECO of commit 4dc0662 was run by the ORFS run target alone, on four
threads, on a copy of the second release run's routed database (its tree
is the old one, before the tree was cleared of the SRAMs), from 09:15 to
11:54 UTC. In its first round it buffered 15 drivers: the four pins above,
eight bank 5 read capture outputs into the read hub and three other nets.
Its report (``eco.txt``):

.. code-block:: text

   before  slow  setup wns  -0.749 tns   -2.178  hold wns  -0.136 tns   -0.377
   before  fast  setup wns   2.979 tns    0.000  hold wns  -0.456 tns  -13.462
   before  slew 58 cap 25 fanout 56  antenna nets 0  router markers 0  open supply pins 1193858
   round1  slew 10 cap 10 fanout 41  antenna nets 0  router markers 0  open supply pins 2612
   round2  slow  setup wns   0.097 tns    0.000  hold wns   0.217 tns    0.000
   round2  fast  setup wns   2.931 tns    0.000  hold wns  -0.032 tns   -0.109
   after   slew 10 cap 10 fanout 38  antenna nets 0  router markers 0  open supply pins 0

with ``Round 1: timing missed, 0 core pins over their slew or capacitance
limit`` and the same after round two. The 10 capacitance and slew entries
left are the output pads' board-side pins, which sign-off judges against the
ports' entries (the second release run passed them). On this route the
second round left hold at the fast corner 32 ps short, on five paths from
bank read capture registers to the read hub's response registers: the round
routes every clock net with a non-default rule afresh, and on the old tree
those nets include the trunks that cross bank 7 (a bank 5 ``A_CLK`` arrived
0.58 ns behind one such repeater at the fast corner after round one). This
run's database was not signed off.
