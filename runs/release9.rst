Ninth release run
=================

The run was one command from a clean checkout on an empty build folder. It
used a clone of commit b2ed639, which carries the eighth release run's
design and flow with two changes for setup before the ECO
(runs/setup_before_eco.rst): the tree stage's repair runs with a setup
margin of 0.8 ns (commit 649b59e), and the clock delay of the trunk's port
registers moved from the ECO to the tree stage
(``flow/scripts/port_register_clock.tcl``, commit b2ed639). Commit 649b59e
also has the clock slew script report the worst clock-network pin where
the SDC sets no clock-path limit. In the clone, ``build`` was linked to an
empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 23:01:54 UTC. Synthesis to the tree stage ran on four threads.
Detailed routing and the ECO ran on twelve, and sign-off ran with ``-j 12``
beside the project's scripts. Nothing was restarted or reused. Beside the
run, single-thread readings of its databases and a tree-stage trial on
three threads ran during the detailed route (runs/setup_before_eco.rst),
and a routed trial of the same on twelve threads ran from 01:40, during
the final layout stage and sign-off.

A release run of commit 649b59e (the setup margin alone) had started at
22:26 and was stopped at 23:00 during its detailed route, once its global
route showed the trunk register miss; this run replaced it.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited with status 0 after 4 h 18 min 10 s
(``/usr/bin/time``): sign-off passed, and every project script passed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 23:11:50
     - 9 min 56 s
   * - clock tree with repair
     - 23:26:44
     - 14 min 54 s
   * - global route
     - 23:33:11
     - 6 min 27 s
   * - detailed route with antenna rounds, fill cells
     - 00:50:04
     - 1 h 16 min 53 s
   * - ECO, one round
     - 01:39:31
     - 49 min 27 s
   * - final layout, seal, fill and hand-off views
     - 01:56:35
     - 17 min 4 s
   * - sign-off and the project's scripts
     - 03:20:05
     - 1 h 23 min 30 s

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0960] Tap arrivals before balance: 1.303 to 3.281 ns over 413 taps
   [INFO FLW-0972] Branches within taps: 426 delay cells
   [INFO FLW-0961] Tap arrivals after balance: 3.082 to 3.267 ns, 1558 delay cells
   [INFO FLW-0953] core_clk: 13307 register clock pins, mean arrival 3.201 ns (slow)
   [INFO FLW-0954] 3 port registers on u_core/net40759 from 0.776 ns: 3 delay cells and a driver
   [INFO FLW-0954] 8 port registers on u_core/u_clock_reset/net40758 from 0.776 ns: 3 delay cells and a driver
   [INFO FLW-0954] 7 port registers on net40757 from 0.775 ns: 3 delay cells and a driver
   [INFO FLW-0938] Port registers on the trunk: 9 delay cells on 3 clock nets
   repair_timing -setup_margin 0.8 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 285 hold buffers.

The margin repair brought every endpoint within its 0.8 ns margin
(``RSZ-0094`` counts endpoints under the margin, not misses). The tree
balance is the eighth run's, to the picosecond. Global route left no
overflow on any layer and 9.50 m of wire; Metal2 was the fullest layer, at
37.0%. The detailed route ended with 0 markers and 0 antenna violations in
1 h 17 min (1 h 24 min in the eighth run).

ECO
---

The ECO's report (``eco.txt``) gives the flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.095 tns   -0.095  hold wns  -0.005 tns   -0.005
   before  fast  setup wns   3.067 tns    0.000  hold wns  -0.172 tns   -1.274
   before  core_clk spread below the taps 0.484 ns (slow)
   before  slew 10 cap 16 fanout 50  antenna nets 0  router markers 0  open supply pins 1186904
   clock: 0 port register delay cells on 0 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 393 new or resized cells, 0 removed, 393 moved, 2836 nets rewired (2046 with a clock rule, 0 beside pins without access point), 2456 wires removed
   round1  slow  setup wns   0.592 tns    0.000  hold wns   0.225 tns    0.000
   round1  fast  setup wns   3.074 tns    0.000  hold wns   0.041 tns    0.000
   round1  core_clk spread below the taps 0.470 ns (slow)
   round1  slew 10 cap 10 fanout 39  antenna nets 0  router markers 0  open supply pins 1818
   after   slow  setup wns   0.592 tns    0.000  hold wns   0.225 tns    0.000
   after   fast  setup wns   3.074 tns    0.000  hold wns   0.041 tns    0.000
   after   core_clk spread below the taps 0.470 ns (slow)
   after   slew 10 cap 10 fanout 39  antenna nets 0  router markers 0  open supply pins 0

Setup before the ECO missed by 0.095 ns at the slow corner on one
endpoint, channel 2's ``on`` to its window's ``sec_chip_held`` (-0.672 ns
in the eighth run, TNS -0.762 over three endpoints). The two trunk register
paths that missed in the eighth run's routed database passed, and the
ECO's clock step found no port register to delay. The cause of the
remaining miss and a trial of its fix are in runs/setup_before_eco.rst.
The ECO resized six weak drivers on that path and met it in one round
(+0.592 ns after the round, +0.153 ns in the eighth run).

Hold missed by 0.172 ns at the fast corner before the ECO, from the
``smp_rst_n`` port into its reset synchronizers, as in the sixth to eighth
runs, and on a scan input and two SRAM address paths by up to 0.13 ns. The
ECO inserted 351 hold buffers. Hold buffers: 285 at the tree stage and 351
in the ECO, 636 in all (673 in the eighth run).

The spread below the taps read 0.484 ns on the routed database before the
ECO and 0.470 ns after it, against 0.361 and 0.381 ns in the eighth run,
whose tree balance this run repeats to the picosecond; the routes of the
two runs differ.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  placement    3 of 3 items passed, 526 s
   PASS  crossings    8 of 8 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  power        5 of 5 items passed, 1238 s
   PASS  parasitics   3 of 3 items passed, 1354 s
   PASS  grid         11 of 11 items passed, 1354 s
   PASS  electrical   28 of 28 items passed, 1354 s
   PASS  slack        63 of 63 items passed, 1359 s
   PASS  corners      15 of 15 items passed, 1364 s
   PASS  macros       7 of 7 items passed, 1577 s
   PASS  exceptions   3 of 3 items passed, 1842 s
   PASS  constrained  26 of 26 items passed, 1843 s
   PASS  clocks       21 of 21 items passed, 1843 s
   PASS  sdc          34 of 34 items passed, 1844 s
   PASS  rtl          6 of 6 items passed, 2160 s
   PASS  ir           2 of 2 items passed, 2283 s
   PASS  routing      5 of 5 items passed, 2555 s
   PASS  gatesim      24 of 24 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 2820 s
   PASS  lvs          21 of 21 items passed, 4997 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check passes with the same four survivors as in the eighth
run, each with a row in ``signoff/pending``. With ``--record`` the record
check compares nothing and writes the run's figures into
``runs/signoff.csv``. The file in this commit is the one that the run
wrote. Sign-off ran beside a routed trial on twelve threads and took 1 h
24 min (1 h 16 min in the eighth run); LVS took most of it.

Worst slack per mode and corner, from sign-off's figures, in ns. Every
worst slack is at least 0, so every TNS is 0.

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
     - +0.592
     - +2.554
     - +3.074
     - +0.225
     - +0.103
     - +0.041
   * - shift
     - +1.762
     - +4.968
     - +6.555
     - +0.225
     - +0.103
     - +0.041
   * - capture
     - +1.762
     - +4.968
     - +6.555
     - +0.225
     - +0.103
     - +0.041

Other sign-off figures: clock latency 3.277 ns, clock skew 1.211 ns, clock
slew 68.5 ps, port skew 0.385 ns, IR drop 5.29 mV (0.49%). Power is
47.999 mW, of which the clock takes 23.934 mW and the pads 8.404 mW. There
are 76,731 cells after synthesis and 101,777 placed, utilisation 59.23%,
7.58 m of wire, 0 DRC and 0 router markers. Coverage is 99.81% of lines
and 99.83% of branches, with 93.3% of mutants and 90.0% of control mutants
caught. The die area is 9,703,225 um2.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, hand-off SPEF, every mode)
     - insertion 3.478 ns slow (maximum RC; latest
       ``u_packet_unit/u_command/wr_data[31]``), 2.299 ns typical,
       1.593 ns fast: within 3.5 ns, by 22 ps at the slow corner. Spread
       below the taps 0.470 ns slow (3.008 to 3.478 ns, 13,121 sinks in
       func), 0.377 ns typical, 0.305 ns fast: within 0.5 ns. PASS in
       every mode
   * - gated flops
     - 97.82%, at least 95%
   * - utilization at floorplan
     - 52.06%
   * - TopMetal2 spacing (TM2.bR)
     - 0
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit. Worst
       clock-network pin 233 ps at the typical corner
       (``u_packet_unit/u_command/clkdelay41527/A``), 337 ps at the slow
       corner (``u_pad_smp_clk/p2c``), 198 ps at the fast corner
   * - power, standard cells
     - full 39.530 mW, four channels 23.460 mW (59.3%), idle 3.778 mW
       (9.6%). Pads 8.400 / 7.390 / 6.380 mW, SRAMs 0.025 / 0.024 /
       0.024 mW. Bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 1.000% / VSS 0.446%; 1.25 times full load VDD 1.251%
       / VSS 0.557%; four channels VDD 0.606% / VSS 0.340%; idle VDD
       0.133% / VSS 0.119%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       (three chains of 4,426 flops, 0 mismatches) all pass, and each
       script's bad-input self-test fails as it should
   * - bad-input cases (``measure-cases``)
     - every case failed on its own planted miss
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.060 ns (host transmit, fast),
       worst setup +2.134 ns (resets, slow)

The insertion grew by 97 ps over the eighth run's (3.478 against 3.381 ns),
with the same tree balance at the tree stage. The latest sinks in both
runs are the packet unit's command registers. Read on each run's ECO
database with its extraction (the derated capture clock of a setup path
to ``wr_data[31]``), that branch came out 88 ps later, 44 ps of it in the
wire from the branch's trunk buffer into its first delay cell and that
cell, ``clkdelay41527`` (0.353 ns against 0.309 ns), whose input slew is
the worst of any clock-network pin at the typical corner. The spread grew
with it, from 0.381 to 0.470 ns, since the earliest sinks moved by 7 ps.

Wall time
---------

From 23:01:54 to 03:20:05 UTC: 4 h 18 min 10 s (``/usr/bin/time``, exit
status 0), with a peak resident set of 14.3 GB.
