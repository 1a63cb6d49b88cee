Tenth release run
=================

The run was one command from a clean checkout on an empty build folder. It
used a clone of commit 23521ad, which carries the ninth release run's
design and flow with one change: the tree stage sizes weak drivers before
its margin repair (``WEAK_DRIVER_SLACK = 1.3`` in ``flow/config.mk``,
``flow/scripts/weak_drivers.tcl``), for the ninth run's miss of setup
before the ECO (runs/setup_before_eco.rst). In the clone, ``build`` was
linked to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 03:50:25 UTC. Synthesis to the tree stage ran on four threads.
Global and detailed routing and the ECO ran on twelve, and sign-off ran
with ``-j 12`` beside the project's scripts. Nothing was restarted or
reused. Beside the run, single-thread readings of its databases ran from
05:46, two tree-stage and global-route trials on copies of its build ran
from 05:58 and 07:12, and the detailed routes of the two trials ran on
twelve threads from 07:03 (stopped at 07:42) and from 07:43, during
sign-off
(runs/setup_before_eco.rst).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited with status 0 after 4 h 22 min 52 s
(``/usr/bin/time``): sign-off passed, and every project script passed.

Stage times
-----------

Ends are the times of each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 03:56:17
     - 5 min 52 s
   * - clock tree with weak drivers and repair
     - 04:06:17
     - 10 min 0 s
   * - global route
     - 04:10:48
     - 4 min 31 s
   * - detailed route with antenna rounds, fill cells
     - 05:25:10
     - 1 h 14 min 22 s
   * - ECO, one round
     - 06:04:18
     - 39 min 8 s
   * - final layout, seal, fill and hand-off views
     - 06:28:03
     - 23 min 45 s
   * - sign-off and the project's scripts
     - 08:13:18
     - 1 h 45 min 15 s

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0961] Tap arrivals after balance: 3.082 to 3.267 ns, 1558 delay cells
   [INFO FLW-0938] Port registers on the trunk: 9 delay cells on 3 clock nets
   [INFO FLW-0939] Weak drivers on near-critical paths resized: 60
   repair_timing -setup_margin 0.8 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 285 hold buffers.

The weak-driver pass resized 60 cells in two passes (among them channel
2's ``_0978_`` and ``_0997_``, the ninth run's miss), and the margin
repair then found 2 endpoints under its 0.8 ns margin (17 in the ninth
run). The tree balance is the ninth run's, to the picosecond. Global route
left no overflow on any layer and 9.52 m of wire; Metal2 was the fullest
layer, at 37.1%. The detailed route ended with 0 markers and 0 antenna
violations in 1 h 14 min.

ECO
---

The ECO's report (``eco.txt``) gives the flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.068 tns   -0.068  hold wns   0.093 tns    0.000
   before  fast  setup wns   3.056 tns    0.000  hold wns  -0.086 tns   -4.917
   before  core_clk spread below the taps 0.448 ns (slow)
   before  slew 13 cap 16 fanout 56  antenna nets 0  router markers 0  open supply pins 1186716
   clock: 0 port register delay cells on 0 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 454 new or resized cells, 0 removed, 454 moved, 2957 nets rewired (2046 with a clock rule, 0 beside pins without access point), 2512 wires removed
   round1  slow  setup wns   0.125 tns    0.000  hold wns   0.238 tns    0.000
   round1  fast  setup wns   3.046 tns    0.000  hold wns   0.033 tns    0.000
   round1  core_clk spread below the taps 0.423 ns (slow)
   round1  slew 10 cap 10 fanout 38  antenna nets 0  router markers 0  open supply pins 2002
   after   slow  setup wns   0.125 tns    0.000  hold wns   0.238 tns    0.000
   after   fast  setup wns   3.046 tns    0.000  hold wns   0.033 tns    0.000
   after   core_clk spread below the taps 0.423 ns (slow)
   after   slew 10 cap 10 fanout 38  antenna nets 0  router markers 0  open supply pins 0

Setup before the ECO missed by 0.068 ns at the slow corner on one
endpoint (-0.095 ns in the ninth run): channel 2's ``sec_chip_held`` again,
now from the code NCO's ``sec_index`` through a 1x ``nor3`` that drives
683 um of wire into the window. The tree-stage pass did not reach that
gate; the cause and two trials of a wider pass are in
runs/setup_before_eco.rst. The ECO resized three weak drivers on the path
(``_1539_`` to ``sg13g2_nor3_2``, ``_0960_`` to ``sg13g2_nand2b_2``,
``_0963_`` to ``sg13g2_inv_4``), put a 4x buffer beside six drivers over
their capacitance limit, and met setup in one round (+0.125 ns after it,
+0.592 ns in the ninth run).

Hold missed by 0.086 ns at the fast corner before the ECO (0.172 ns in the
ninth run), but over more endpoints (TNS -4.917 ns against -1.274 ns). The
ECO inserted 413 hold buffers. Hold buffers: 285 at the tree stage and 413
in the ECO, 698 in all (636 in the ninth run).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        17 of 17 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 517 s
   PASS  antenna      1 of 1 items passed, 1024 s
   PASS  placement    3 of 3 items passed, 1068 s
   PASS  grid         11 of 11 items passed, 1088 s
   PASS  macros       7 of 7 items passed, 1091 s
   PASS  power        5 of 5 items passed, 1120 s
   PASS  crossings    8 of 8 items passed, 1181 s
   PASS  parasitics   3 of 3 items passed, 1212 s
   PASS  electrical   28 of 28 items passed, 1212 s
   PASS  slack        63 of 63 items passed, 1221 s
   PASS  corners      15 of 15 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1646 s
   PASS  constrained  26 of 26 items passed, 1647 s
   PASS  clocks       21 of 21 items passed, 1647 s
   PASS  sdc          34 of 34 items passed, 1647 s
   PASS  ir           2 of 2 items passed, 1851 s
   PASS  routing      5 of 5 items passed, 2294 s
   PASS  gatesim      24 of 24 items passed, 2335 s
   PASS  rtl          6 of 6 items passed, 2402 s
   PASS  drc          3 of 3 items passed, 3203 s
   PASS  lvs          21 of 21 items passed, 6306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check passes with the same four survivors as in the ninth
run, each with a row in ``signoff/pending``. With ``--record`` the record
check compares nothing and writes the run's figures into
``runs/signoff.csv``. The file in this commit is the one that the run
wrote. Sign-off took 1 h 45 min (1 h 24 min in the ninth run), beside a
detailed route trial on twelve threads; LVS took most of it.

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
     - +0.125
     - +2.513
     - +3.046
     - +0.238
     - +0.134
     - +0.033
   * - shift
     - +1.716
     - +4.931
     - +6.526
     - +0.238
     - +0.129
     - +0.053
   * - capture
     - +1.716
     - +4.931
     - +6.526
     - +0.238
     - +0.129
     - +0.052

Other sign-off figures: clock latency 3.288 ns, clock skew 1.263 ns, clock
slew 77.3 ps, port skew 0.399 ns, IR drop 5.29 mV (0.49%). Power is
48.018 mW, of which the clock takes 23.945 mW and the pads 8.404 mW. There
are 76,731 cells after synthesis and 101,868 placed, utilisation 59.26%,
7.59 m of wire, 0 DRC and 0 router markers. Coverage is 99.81% of lines
and 99.83% of branches, with 93.3% of mutants and 90.0% of control mutants
caught. The die area is 9,703,225 um2.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, hand-off SPEF, every mode)
     - insertion 3.442 ns slow (maximum RC; latest
       ``u_packet_unit/u_command/wr_data[52]``), 2.259 ns typical,
       1.559 ns fast: within 3.5 ns, by 58 ps at the slow corner. Spread
       below the taps 0.423 ns slow (3.019 to 3.442 ns, 13,121 sinks in
       func), 0.328 ns typical, 0.265 ns fast: within 0.5 ns. PASS in
       every mode
   * - gated flops
     - 97.82%, at least 95%
   * - utilization at floorplan
     - 52.06%
   * - TopMetal2 spacing (TM2.bR)
     - 0
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit. Worst
       clock-network pin 266 ps at the typical corner
       (``clktrunk40754/A``), 339 ps at the slow corner
       (``u_pad_smp_clk/p2c``), 232 ps at the fast corner
   * - power, standard cells
     - full 39.530 mW, four channels 23.460 mW (59.3%), idle 3.779 mW
       (9.6%). Pads 8.400 / 7.390 / 6.380 mW, SRAMs 0.025 / 0.024 /
       0.024 mW. Bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 0.999% / VSS 0.441%; 1.25 times full load VDD 1.249%
       / VSS 0.551%; four channels VDD 0.602% / VSS 0.335%; idle VDD
       0.132% / VSS 0.119%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       (three chains of 4,426 flops, 0 mismatches) all pass, and each
       script's bad-input self-test fails as it should
   * - bad-input cases (``measure-cases``)
     - every case failed on its own planted miss
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.057 ns (host transmit, fast),
       worst setup +1.896 ns (resets, slow)

The insertion came out 36 ps lower than in the ninth run (3.442 against
3.478 ns), with the same tree balance at the tree stage; the latest sinks
are again the packet unit's command registers. The spread fell from 0.470
to 0.423 ns. The two runs' routes differ.

Wall time
---------

From 03:50:25 to 08:13:18 UTC: 4 h 22 min 52 s (``/usr/bin/time``, exit
status 0), with a peak resident set of 14.3 GB.
