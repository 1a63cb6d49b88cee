Third release run
=================

One command from a clean checkout on an empty build folder: a clone of
commit 4dc0662 (tree cleared of the SRAMs, branch balance within taps, ECO
buffer at capacitance-limited drivers; Core clock tree, section Clock tree
clear of the SRAMs, and Capacitance left by the ECO), with ``build`` linked
to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

started at 09:12:21 UTC, with the default thread counts (four for synthesis
to the tree stage, eight for routing, the ECO and sign-off). Nothing was
restarted or reused.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 09:19:59
     - 7 min 38 s
   * - clock tree with repair
     - 09:29:43
     - 9 min 44 s
   * - global route
     - 09:37:06
     - 7 min 23 s
   * - detailed route with antenna rounds, fill cells
     - 11:11:41
     - 1 h 34 min 35 s
   * - ECO, two rounds
     - 12:57:32
     - 1 h 45 min 51 s
   * - final layout, seal, fill and hand-off views
     - 13:13:39
     - 16 min 07 s
   * - sign-off and the project's scripts
     - 14:43:25
     - 1 h 29 min 46 s

Tree stage
----------

.. code-block:: text

   [INFO FLW-0940] Fine clock gates placed at their sinks: 324, 1 of them twins for the far side of a macro, 0 moved off a macro
   [INFO FLW-0941] Clock trunks: 435 taps, 185 repeaters, 18 taps on the rib level that crosses no macro
   [INFO FLW-0960] Tap arrivals before balance: 1.224 to 3.305 ns over 435 taps
   [INFO FLW-0972] Branches within taps: 19 delay cells
   [INFO FLW-0961] Tap arrivals after balance: 2.796 to 3.293 ns, 1449 delay cells
   [INFO FLW-0937] Inserted 64 port input delay cells
   [INFO RSZ-0032] Inserted 529 hold buffers.

These equal the scratch tree stage on the second release run's placement
(Core clock tree, section Clock tree clear of the SRAMs): the placement is
the same at four threads.

Global route: no overflow after 24 extra iterations (20.19% usage, 10.33 m of
wire; the second release run: 19.94%, 10.15 m).

ECO
---

The ECO's report (``eco.txt``), flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.582 tns   -2.402  hold wns  -0.042 tns   -0.042
   before  fast  setup wns   3.198 tns    0.000  hold wns  -0.181 tns   -0.771
   before  slew 100 cap 38 fanout 48  antenna nets 0  router markers 0  open supply pins 1194266
   clock: 9 port register delay cells on 3 nets, 0 sink drivers on 0 nets
   round 1 changes: 356 new or resized cells, 0 removed, 356 moved, 2406 nets rewired (1678 with a clock rule), 2082 wires removed
   round1  slow  setup wns  -0.353 tns   -0.353  hold wns   0.224 tns    0.000
   round1  fast  setup wns   2.950 tns    0.000  hold wns   0.045 tns    0.000
   round1  slew 10 cap 10 fanout 37  antenna nets 0  router markers 0  open supply pins 1778
   round 2 changes: 76 new or resized cells, 0 removed, 76 moved, 1827 nets rewired (1678 with a clock rule), 1753 wires removed
   round2  slow  setup wns   0.091 tns    0.000  hold wns   0.223 tns    0.000
   round2  fast  setup wns   2.930 tns    0.000  hold wns   0.049 tns    0.000
   single-point paths: 0 on 0 nets
   after   slow  setup wns   0.091 tns    0.000  hold wns   0.223 tns    0.000
   after   fast  setup wns   2.930 tns    0.000  hold wns   0.049 tns    0.000
   after   slew 10 cap 10 fanout 37  antenna nets 0  router markers 0  open supply pins 0

Round one buffered 28 drivers over their capacitance limit on the extracted
wires (``FLW-0974``), among them bank 7's ``A_DOUT[8]`` and ``A_DOUT[56]``,
bank 8's ``A_DOUT[61]``, bank 6's ``men_q`` and 16 bank read capture outputs
into the read hub, and left no core pin over a slew or capacitance limit
(the 10 entries are the output pads' board-side pins). Hold buffers: 529 at
the tree stage, 264 and 72 in the two ECO rounds (865; the second release
run 696, 540 and 75).

The routed database before the ECO missed setup by 0.582 ns at the slow
corner (the second release run 0.749 ns): channel 5's code window path from
its ``on`` register through the secondary-chip select into
``sec_chip_held``, where weak cells drive long select wires. The ECO met it
in its second round.

Sign-off
--------

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 2201 s
         fail slew/func/typ_1p20V_25C: 154.73 ps (at most 150), u_core/g_channel[5].u_channel/u_window/queue0[11]$_DFF_P_/CLK; 3 of 13298 pins over
         fail slew/shift/typ_1p20V_25C: 154.73 ps (at most 150), u_core/g_channel[5].u_channel/u_window/queue0[11]$_DFF_P_/CLK; 3 of 13298 pins over
         fail slew/capture/typ_1p20V_25C: 154.73 ps (at most 150), u_core/g_channel[5].u_channel/u_window/queue0[11]$_DFF_P_/CLK; 3 of 13298 pins over
   PASS  electrical   28 of 28 items passed, 1217 s
   PASS  slack        63 of 63 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 2638 s
   PASS  routing      5 of 5 items passed, 2657 s
   PASS  lvs          21 of 21 items passed, 5386 s
   figures: ... cell_area_um2=1.8053e+06 wire_length_um=8.2313e+06 power_mw=46.172 period_ns=8.695
            setup_slack_ns=0.091152 hold_slack_ns=0.042917 ...
   SIGNOFF FAIL sundowner (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: lock, design, size, bench, structure, antenna,
coverage, equiv, crossings, placement, macros, power, grid, parasitics,
corners, exceptions, constrained, sdc, rtl, mutants (the three listed
survivors), ir, gatesim and goals. The figures were written to
``runs/signoff.csv`` by ``--record`` and copied from the clone.

Per mode and corner, from sign-off's timing reports (ns; with every WNS at or
above 0, TNS is 0):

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
     - +0.091
     - +2.388
     - +2.930
     - +0.223
     - +0.137
     - +0.043
   * - shift
     - +1.747
     - +4.925
     - +6.500
     - +0.223
     - +0.137
     - +0.049
   * - capture
     - +1.747
     - +4.925
     - +6.500
     - +0.223
     - +0.137
     - +0.049

The clocks group failed on clock slew at the typical corner: three register
clock pins of channel 5's window queue at 154.73 ps against 150 ps, on one
leaf net. The ECO gives a clock sink a driver of its own above 0.19 ns of
slew at the slow corner, and these pins read 0.186 to 0.190 ns there. The
limit is now 0.17 ns, checked in every round (commit f0d330a); on this run's
ECO database that check finds this net and no other. It was not run
through routing and sign-off in this session.

Project scripts
---------------

``make signoff`` exits non-zero: the clock insertion script fails on the
arrival spread, and sign-off fails on clock slew.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, every mode)
     - 3.479 ns slow (maximum RC), 2.276 ns typical, 1.570 ns fast: within
       3.5 ns; latest the read hub's response registers
   * - arrival spread below the taps
     - 0.711 ns slow (2.768 to 3.479 ns), 0.498 ns typical, 0.380 ns fast:
       FAIL at slow against 0.5 ns
   * - gated flops
     - 97.82%
   * - utilization at floorplan
     - 52.09%
   * - TopMetal2 spacing
     - 0
   * - power, standard cells
     - full 37.590 mW, four channels 21.780 mW (57.9%), idle 3.651 mW (9.7%)
   * - IR drop at the pads
     - full VDD 0.822% / VSS 0.473%; four 0.517 / 0.392%; idle 0.158 /
       0.095%; 1.25 times full VDD 1.027% / VSS 0.591%
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.043 ns (host transmit, fast)
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST (all nine banks,
       45.5 us) and scan shift (three chains of 4,426 flops, 0 mismatches)
       pass, with each script's bad-input self-test failing as it should

The arrival distribution at the slow corner (func, extracted): 169 sinks
from 2.7 ns, 656 from 2.8, 1,063 from 2.9, 5,154 from 3.0, 4,685 from 3.1,
1,025 from 3.2, 379 from 3.3 and 8 from 3.4 ns. The second release run had
201 sinks over 3.5 ns, up to 3.990 ns.

Wall time
---------

From 09:12:21 to 14:43:25 UTC: 5 h 31 min 04 s (``/usr/bin/time``), peak
resident memory 15.3 GB. ``make signoff`` exited with status 2.
