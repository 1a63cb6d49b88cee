Sixth release run
=================

One command from a clean checkout on an empty build folder: a clone of
commit 4271aeb (bank grant and macro-input enables ahead of the arbiter,
scan chains ending on a reset flop, ECO weak-driver sizing, routing and
ECO on twelve threads, ECO up to three rounds), with ``build`` linked to an
empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 04:40:59 UTC. Synthesis to the tree stage ran on four threads,
detailed routing and the ECO on twelve, sign-off with ``-j 12``. Nothing
was restarted or reused.

The run gave no verdict. The machine's disk filled up during sign-off
(build folders of earlier runs had been left on it; about 07:40 UTC), and
``signoff`` stopped with ``OSError: [Errno 28] No space left on device``
in the ir, routing, rtl, clocks, grid, sdc, constrained and exceptions
checks, after it had printed 16 groups. The project's scripts, which run
beside it, failed in the power script for the same reason (``Can't write
file``). ``make signoff`` exited with status 2 after 3 h 53 min 45 s.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 04:47:45
     - 6 min 46 s
   * - clock tree with repair
     - 04:55:59
     - 8 min 14 s
   * - global route
     - 05:00:00
     - 4 min 1 s
   * - detailed route with antenna rounds, fill cells
     - 06:25:10
     - 1 h 25 min 10 s
   * - ECO, one round
     - 07:02:26
     - 37 min 16 s
   * - final layout, seal, fill and hand-off views
     - 07:19:18
     - 16 min 52 s
   * - sign-off and the project's scripts, stopped by the full disk
     - 08:34:44
     - 1 h 15 min 26 s

Detailed routing took 1 h 25 min on twelve threads, against 1 h 46 min on
eight in the fifth release run.

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0977] Read capture registers and bypass multiplexers moved to their macro's pin side: 15
   [INFO FLW-0940] Fine clock gates placed at their sinks: 323, 0 of them twins for the far side of a macro, 0 moved off a macro
   [INFO FLW-0941] Clock trunks: 413 taps, 163 repeaters, 5 taps on the rib level that crosses no macro
   [INFO FLW-0961] Tap arrivals after balance: 2.795 to 3.268 ns, 1357 delay cells
   [INFO RSZ-0032] Inserted 420 hold buffers.

Global route: no overflow after 12 extra iterations (9.50 m of wire). The
detailed route ended with 0 markers after five antenna passes and one
antenna net left, which the ECO routed afresh.

ECO
---

The ECO's report (``eco.txt``), flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.018 tns   -0.038  hold wns   0.116 tns    0.000
   before  fast  setup wns   2.356 tns    0.000  hold wns  -0.167 tns   -2.249
   before  core_clk spread below the taps 0.682 ns (slow)
   before  slew 15 cap 15 fanout 60  antenna nets 1  router markers 0  open supply pins 1198502
   clock: 9 port register delay cells on 3 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 421 new or resized cells, 0 removed, 421 moved, 2403 nets rewired (1577 with a clock rule, 0 beside pins without access point), 1993 wires removed
   round1  slow  setup wns   0.049 tns    0.000  hold wns   0.200 tns    0.000
   round1  fast  setup wns   3.124 tns    0.000  hold wns   0.018 tns    0.000
   round1  core_clk spread below the taps 0.717 ns (slow)
   after   slow  setup wns   0.049 tns    0.000  hold wns   0.200 tns    0.000
   after   fast  setup wns   3.124 tns    0.000  hold wns   0.018 tns    0.000
   after   core_clk spread below the taps 0.717 ns (slow)
   after   slew 10 cap 10 fanout 38  antenna nets 0  router markers 0  open supply pins 0

Before the ECO, setup missed by 0.018 ns at the slow corner on one path,
the core reset synchronizer to the root gate enable ``chan_enable[1]``
(the fifth release run: -0.383 ns on the fine gate enables and
``sec_chip_held``, which the bank grant enables of commit f7b0685 took
away). Hold missed at the fast corner from the ``smp_rst_n`` port into its
reset synchronizer (-0.167 ns). One round met both (+0.049 ns setup at
slow, +0.018 ns hold at fast), with 360 hold buffers, and the ECO stopped
there. Hold buffers: 420 at the tree stage and 360 in the ECO (780).

Sign-off
--------

The groups that ``signoff`` printed before it stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        17 of 17 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  crossings    8 of 8 items passed, 184 s
   PASS  placement    3 of 3 items passed, 345 s
   PASS  mutants      2 of 2 items passed, 494 s
   PASS  parasitics   3 of 3 items passed, 877 s
   FAIL  electrical   19 of 28 items passed, 877 s
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_core/u_code_fetch/wire44033/X 15 (at most 8), u_core/u_code_fetch/wire45422/X 15 (at most 8)
   PASS  slack        63 of 63 items passed, 886 s
   PASS  corners      15 of 15 items passed, 890 s
   PASS  power        5 of 5 items passed, 938 s

Setup and hold are met in every mode and at every corner (slack 63 of 63).
Electrical fails on fanout alone, in every mode and at every corner: two
buffers that repair put after two SRAM input channel mouths drive 15
group buffers each (``runs/fanout_sram_mouth.rst``). The mutants check
passes with four survivors, the fifth run's three and control mutant 103,
which is equivalent (``signoff/pending``).

Sign-off run again on the same layout
-------------------------------------

Once the disk was cleared (the earlier runs' build folders removed),
``signoff run signoff/sundowner.toml -j 4 --out build/signoff/rerun`` ran in
the same clone on the same final layout and views, 08:41 to 10:26 UTC,
without ``--record``:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 1310 s
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_core/u_code_fetch/wire44033/X 15 (at most 8), u_core/u_code_fetch/wire45422/X 15 (at most 8)
   PASS  slack        63 of 63 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 3149 s
   PASS  lvs          21 of 21 items passed, 4587 s
   PASS  clocks       21 of 21 items passed, 5322 s
   PASS  ir           2 of 2 items passed, 5348 s
   PASS  routing      5 of 5 items passed, 5747 s
   PASS  mutants      2 of 2 items passed, 6036 s
   PASS  gatesim      24 of 24 items passed, 6330 s
   FAIL  record       19 of 22 items passed, 0 s
         fail power_mw: 45.003, recorded as 45.968 (within 0.919)
         fail setup_slack_ns: 0.049127, recorded as -0.14891 (within 0.174)
         fail wire_length_um: 7.5821e+06, recorded as 8.1537e+06 (within 1.63e+05)
   SIGNOFF FAIL sundowner (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other group passed: lock, design, size, bench, coverage, structure,
antenna, equiv, crossings, placement, parasitics, corners, power, macros,
grid, exceptions, constrained, sdc, rtl and goals. The record check
compares with ``runs/signoff.csv``, which still holds the fifth release
run's figures, since the sixth run's ``--record`` never ran; the figures
moved by more than its 2%.

Worst slack per mode and corner, from sign-off's figures (ns; TNS is 0
wherever the worst slack is at least 0):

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
     - +0.049
     - +2.626
     - +3.124
     - +0.200
     - +0.095
     - +0.006
   * - shift
     - +1.750
     - +4.962
     - +6.552
     - +0.200
     - +0.095
     - +0.018
   * - capture
     - +1.750
     - +4.962
     - +6.552
     - +0.200
     - +0.095
     - +0.018

Other sign-off figures: clock latency 3.336 ns, clock slew 113.4 ps, port
skew 0.323 ns, IR drop 4.84 mV (0.45%), power 45.003 mW of which the clock
20.931 mW and the pads 8.409 mW, 101,397 placed cells, 7.58 m of wire,
99.81% lines and 99.83% branches, mutants 93.3% and control mutants 90.0%.

Project scripts
---------------

Before the disk filled, the clock insertion script read (extracted, every
mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread below the taps
   * - slow (maximum RC)
     - 3.457 ns (latest ``u_code_fetch/write_data[14]``)
     - 0.717 ns: FAIL against 0.5 ns
   * - typical
     - 2.289 ns
     - 0.536 ns
   * - fast
     - 1.596 ns
     - 0.413 ns

Gated flops 97.82%, utilization at floorplan 52.06%, TopMetal2 spacing 0.
The clock slew script judged nothing (the SDC sets no clock-path slew
limit). The power and IR scripts and the simulations stopped on the full
disk. After it was cleared, ``make measure simulate measure-cases
sim-selftest THREADS=4`` ran again in the same clone:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion
     - as above: FAIL on the spread at slow
   * - power, standard cells
     - full 36.530 mW, four channels 21.460 mW (58.7%), idle 3.440 mW
       (9.4%); pads 8.410 / 7.390 / 6.390 mW, SRAMs 0.025 / 0.024 /
       0.024 mW; bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 0.830% / VSS 0.431%; 1.25 times full load VDD 1.037%
       / VSS 0.539%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       (three chains of 4,426 flops, 0 mismatches) pass, with each
       script's bad-input self-test failing as it should
   * - port slack (``make port-slack``)
     - every interface met; worst hold +0.006 ns (host transmit, fast),
       worst setup +2.069 ns (resets, slow)

Wall time
---------

From 04:40:59 to 08:34:44 UTC: 3 h 53 min 45 s (``/usr/bin/time``).
``make signoff`` exited with status 2, without a sign-off verdict. The
sign-off run again took 1 h 45 min on four jobs beside the trial of
``runs/trial_fanout.rst``.

Record
------

``signoff run signoff/sundowner.toml --only parasitics,slack,power,routing
--record -j 12 --out build/signoff/record`` in the same clone, 11:27 to
11:41 UTC, renewed those checks' figures in ``runs/signoff.csv`` from the
sixth release layout: setup slack +0.049127 ns (was -0.148905), hold slack
+0.006037 ns (was +0.015463), power 45.0027 mW (was 45.9682), wire length
7.58213 m (was 8.15372). The other figures are the fifth release run's,
which the sign-off run again found within 2%.

