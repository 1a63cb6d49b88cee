Weak drivers left by the ECO
============================

Setup after the ECO is the class that the fifth release run failed on
(runs/release5.rst): the ECO ended 0.149 ns short at the slow corner in
``func``, and sign-off read the same figure.

The tool's lines
----------------

The ECO's second round on the fifth release run (``eco_setup_round2.txt``,
flow SDC, slow corner, extracted), and sign-off's slack group:

.. code-block:: text

      0.82    4.03 v u_core/u_packet_unit/u_decoder/command_fields[40]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.66    4.69 v u_core/u_packet_unit/place34023/X (sg13g2_buf_1)
      0.12    4.80 ^ u_core/u_packet_unit/u_command/_329_/Y (sg13g2_inv_16)
      0.75    5.56 ^ fanout46796/X (sg13g2_buf_1)
      0.86    6.42 v u_core/u_packet_unit/u_command/_335_/Y (sg13g2_nand2_2)
      ...
      0.39    8.87 ^ u_core/u_packet_unit/u_command/_647_/Y (sg13g2_nand2_1)
      0.92    9.79 v u_core/u_packet_unit/u_command/_648_/Y (sg13g2_nand2_1)
      0.55   10.34 ^ u_core/u_packet_unit/u_buffer/_1848_/Y (sg13g2_inv_1)
      0.42   10.76 ^ u_core/u_packet_unit/u_buffer/place31464/X (sg13g2_buf_1)
      ...
             -0.15   slack (VIOLATED)

   repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0099] Repairing 4 out of 4 (100.00%) violating endpoints...
   [INFO RSZ-0043] Swapped pins on 1 instances.

   fail setup/func/slow_1p08V_125C: -0.14891 ns (at least 0), u_core/u_packet_unit/u_decoder/command_fields[40]$_DFF_PN0_/Q to u_core/u_packet_unit/u_buffer/base[1]$_DFF_PN0_/D; 9 of 28296 endpoints miss

Cause
-----

Nine paths from the packet decoder's ``command_fields[40]`` to the packet
buffer's ``base`` registers run through 1x buffers that placement repair
inserted and through 1x gates, each driving a long wire (0.42 to 0.92 ns a
stage). They were not among the misses before the ECO; its first round's
changes and route brought them to -0.326 ns. In both rounds
``repair_timing`` on the extracted parasitics changed only the pins of one
gate, although the kit's buffers and NAND gates of every drive share one
footprint. The ECO had no step of its own for a weak driver on a failing
path, only for a driver over its capacitance limit.

Fix
---

Commit 01d1785: in every ECO round, after the capacitance buffers, each
output pin on a failing setup path (100 worst endpoints) of a cell of drive
1 or 2 with a stage delay of 0.35 ns or more takes the cell of drive 4 (or
2) of the same footprint (``replace_cell``, FLW-0966). The round's
legalization, rewiring and route then treat it as a resized cell. The same
commit lets the ECO start from another database of the results folder
(``ECO_INPUT``) and run another count of rounds (``ECO_ROUNDS``), so that a
further round can run on an ECO's own database; the port register clock
adjustments then are not made again.

Trial
-----

On a copy of the fifth release run's build folder, one further round of the
ECO of commit 01d1785 ran on that run's ECO database (``ECO_INPUT``
set to a copy of ``5_4_eco.odb``, ``ECO_ROUNDS=1``, six threads, by hand
outside ``make``, 1 h 10 min). Its report:

.. code-block:: text

   before  slow  setup wns  -0.149 tns   -1.148  hold wns   0.255 tns    0.000
   before  fast  setup wns   2.911 tns    0.000  hold wns   0.077 tns    0.000
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/place34023 (sg13g2_buf_1, 0.66 ns) resized to sg13g2_buf_4
   [INFO FLW-0966] Round 1: fanout46796 (sg13g2_buf_1, 0.75 ns) resized to sg13g2_buf_4
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/u_command/place31494 (sg13g2_buf_2, 0.37 ns) resized to sg13g2_buf_4
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/u_command/_647_ (sg13g2_nand2_1, 0.39 ns) resized to sg13g2_nand2_2
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/u_command/_648_ (sg13g2_nand2_1, 0.92 ns) resized to sg13g2_nand2_2
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/u_buffer/_1848_ (sg13g2_inv_1, 0.55 ns) resized to sg13g2_inv_4
   [INFO FLW-0966] Round 1: u_core/u_packet_unit/u_buffer/place31464 (sg13g2_buf_1, 0.42 ns) resized to sg13g2_buf_4
   round 1 changes: 13 new or resized cells, 0 removed, 13 moved, 1681 nets rewired (1655 with a clock rule, 0 beside pins without access point), 1676 wires removed
   after   slow  setup wns   0.070 tns    0.000  hold wns   0.257 tns    0.000
   after   fast  setup wns   2.918 tns    0.000  hold wns   0.067 tns    0.000
   after   core_clk spread below the taps 0.644 ns (slow)
   after   slew 10 cap 10 fanout 37  antenna nets 0  router markers 0  open supply pins 0

Its route needed three antenna passes. The ECO stage's input hash in the
copy was then set to that of the new scripts, by running its stamp rule
alone, and the round's database was copied in as the ECO's, so that
``make signoff`` (without ``--record``) took it on to the final layout,
the views and sign-off.

Sign-off on the trial (started 02:51 UTC):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 894 s
   PASS  clocks       21 of 21 items passed, 2393 s
   PASS  electrical   28 of 28 items passed, 890 s
   PASS  drc          3 of 3 items passed, 3112 s
   PASS  routing      5 of 5 items passed, 2917 s
   PASS  lvs          21 of 21 items passed, 4822 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=1.8064e+06 power_mw=45.968 setup_slack_ns=0.069838 hold_slack_ns=0.015463 ...
   SIGNOFF PASS sundowner: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` on the trial took 1 h 40 min and exited with status 2: the
project's clock insertion script fails on the spread (0.644 ns), as in the
fifth release run. The sign-off verdict belongs to a build with a hand
step (the ECO stage's stamp and database set by hand) and to a clone whose
tree was commit f815c4c with the ECO script of commit 01d1785; it is not
the release verdict, which stays the fifth release run's.

Worst slack per mode and corner, from sign-off's timing reports on the
trial (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.070
     - +2.369
     - +2.918
     - +0.257
     - +0.144
     - +0.015
   * - shift
     - +1.674
     - +4.881
     - +6.475
     - +0.257
     - +0.144
     - +0.067
   * - capture
     - +1.674
     - +4.881
     - +6.475
     - +0.257
     - +0.144
     - +0.067

The project's scripts on the trial: insertion 3.361 ns slow, 2.181 ns
typical, 1.491 ns fast; spread below the taps 0.644 ns slow (FAIL against
0.5 ns), 0.442 typical, 0.321 fast; gated flops 97.82%; power 37.410 /
21.690 (58.0%) / 3.651 mW (9.8%); IR at 1.25 times full load VDD 1.04%,
VSS 0.53%; TopMetal2 spacing 0; scan shift three chains of 4,426 flops
with 0 mismatches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth release run
     - Further ECO round (trial)
   * - setup WNS / TNS, slow, ``func`` (ECO's report)
     - -0.149 / -1.148 ns
     - +0.070 / 0 ns
   * - hold WNS, fast (ECO's report)
     - +0.077 ns
     - +0.067 ns
   * - cells changed by the round
     - (two rounds: 437 and 120)
     - 13 (7 resized by FLW-0966)
   * - sign-off setup WNS, slow, ``func``
     - -0.149 ns (9 endpoints)
     - +0.070 ns
   * - sign-off hold WNS, fast, ``func``
     - +0.015 ns
     - +0.015 ns
   * - sign-off verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS (30 passed)
   * - insertion / spread, slow
     - 3.362 / 0.644 ns
     - 3.361 / 0.644 ns

Not done: the fix has not run inside a whole ECO from the routed database,
nor in a release run from a clean checkout.
