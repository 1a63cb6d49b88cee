Eighth release run
==================

The run was one command from a clean checkout on an empty build folder. It
used a clone of commit 096b7a5, which carries the seventh release run's
design and flow with a new clock balance (``flow/scripts/clock_balance.tcl``:
each tap's tree walked down against one target, early registers beside leaf
buffers given a 16x buffer of their own, a 0.13 ns step, and an SRAM tap
lead of 0.05 ns; runs/clock_tree.rst, Seventh attempt). In the clone,
``build`` was linked to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 17:39:15 UTC. Synthesis to the tree stage ran on four threads.
Detailed routing and the ECO ran on twelve, and sign-off ran with ``-j 12``
beside the project's scripts. Nothing was restarted or reused. Beside the
run, single-thread readings of the project's scripts ran on copies of its
databases (runs/clock_tree.rst), and one tree-stage trial on four threads
ran from 20:14 to 20:24, during the final layout stage (Setup before the
ECO, below).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited with status 0 after 4 h 4 min 11 s
(``/usr/bin/time``): sign-off passed, and every project script passed,
the clock insertion script included. This is the first release run in
which ``make signoff`` passes as a whole.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 17:46:31
     - 7 min 16 s
   * - clock tree with repair
     - 17:55:09
     - 8 min 38 s
   * - global route
     - 17:59:50
     - 4 min 41 s
   * - detailed route with antenna rounds, fill cells
     - 19:24:14
     - 1 h 24 min 24 s
   * - ECO, one round
     - 20:08:20
     - 44 min 6 s
   * - final layout, seal, fill and hand-off views
     - 20:27:06
     - 18 min 46 s
   * - sign-off and the project's scripts
     - 21:43:26
     - 1 h 16 min 20 s

Sign-off took 1 h 16 min, and LVS took most of it (4,572 s from its start).

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0940] Fine clock gates placed at their sinks: 323, 0 of them twins for the far side of a macro, 0 moved off a macro
   [INFO FLW-0941] Clock trunks: 413 taps, 163 repeaters, 5 taps on the rib level that crosses no macro
   [INFO FLW-0960] Tap arrivals before balance: 1.303 to 3.281 ns over 413 taps
   [INFO FLW-0972] Branches within taps: 426 delay cells
   [INFO FLW-0961] Tap arrivals after balance: 3.082 to 3.267 ns, 1558 delay cells
   [INFO RSZ-0032] Inserted 290 hold buffers.

The tree stage's repair left one setup miss in the flow's constraints,
-0.106 ns on ``u_clock_reset/chan_reg_enable[0]``'s scan input (a shift
path, timed there at the functional period; sign-off times shift paths in
the shift mode). Global route left no overflow on any layer and 9.51 m of
wire; Metal2 was the fullest layer, at 37.0%. The detailed route ended with
0 markers and 0 antenna violations. It took 1 h 24 min, against 59 min in
the seventh run.

ECO
---

The ECO's report (``eco.txt``) gives the flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.672 tns   -0.762  hold wns   0.044 tns    0.000
   before  fast  setup wns   2.337 tns    0.000  hold wns  -0.140 tns   -0.729
   before  core_clk spread below the taps 0.361 ns (slow)
   before  slew 10 cap 14 fanout 59  antenna nets 0  router markers 0  open supply pins 1186982
   clock: 9 port register delay cells on 3 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 444 new or resized cells, 0 removed, 444 moved, 2911 nets rewired (2058 with a clock rule, 0 beside pins without access point), 2477 wires removed
   round1  slow  setup wns   0.153 tns    0.000  hold wns   0.170 tns    0.000
   round1  fast  setup wns   3.100 tns    0.000  hold wns   0.027 tns    0.000
   round1  core_clk spread below the taps 0.381 ns (slow)
   after   slow  setup wns   0.153 tns    0.000  hold wns   0.170 tns    0.000
   after   fast  setup wns   3.100 tns    0.000  hold wns   0.027 tns    0.000
   after   core_clk spread below the taps 0.381 ns (slow)
   after   slew 10 cap 10 fanout 38  antenna nets 0  router markers 0  open supply pins 0

Hold missed by 0.140 ns at the fast corner before the ECO, from the
``smp_rst_n`` port into its reset synchronizer, as in the sixth and
seventh runs. The ECO inserted 383 hold buffers, and one round met both
misses. Hold buffers: 290 at the tree stage and 383 in the ECO, 673 in all
(739 in the seventh run).

Setup before the ECO
--------------------

Setup missed by 0.672 ns at the slow corner on the routed database, on the
same path as in the seventh run (-0.034 ns there): channel 2's ``on``
register to its window's ``sec_chip_held``. The demand for WNS of at least 0
before the ECO is **not met**, and the miss is larger than before. The
path, read with the same script on both routed databases and the ECO's
extraction before its round (func, slow):

.. list-table::
   :header-rows: 1

   * - Figure
     - seventh run
     - eighth run
   * - launch clock at ``on``
     - 3.083 ns
     - 3.141 ns
   * - capture clock at ``sec_chip_held`` (less the period)
     - 2.796 ns
     - 2.793 ns
   * - ``u_window/_0978_`` (``sg13g2_nand2b_1``): load, delay
     - 0.103 pF, 0.859 ns
     - 0.137 pF, 1.084 ns
   * - ``u_window/_0997_`` (``sg13g2_inv_1``): load, delay
     - 0.093 pF, 0.980 ns
     - 0.087 pF, 1.104 ns
   * - data arrival
     - 11.047 ns
     - 11.682 ns
   * - slack
     - -0.034 ns
     - -0.672 ns
   * - slack at the tree stage (placement parasitics)
     - +0.660 ns
     - +0.556 ns

The cells stand where placement put them in both runs (the placement is the
same), and ``_0978_`` drives a net to ``_0997_`` 370 um away. The clock
adds 0.06 ns to the miss and the data path 0.58 ns, 0.35 ns of it in these
two weak gates, whose nets the tree stage reads at 0.072 and 0.068 pF and
routing made 0.087 to 0.137 pF, a different route from run to run. The ECO's weak-driver sizing
resized the same gates as in the seventh run (``_0978_`` to
``sg13g2_nand2b_2``, ``_0997_`` to ``sg13g2_inv_4``, the two buffers on the
path to ``sg13g2_buf_4``) and met the path in one round.

A trial at the tree stage only: the same tree stage with a setup margin of
0.8 ns for the tree stage's repair (``make cts THREADS=4
SETUP_SLACK_MARGIN=0.8`` on a copy of this run's build folder up to
placement, at commit 74a11d5, whose flow files are those of 096b7a5). The
repair found 30 endpoints under the margin, resized 33 cells up and
inserted 3 buffers (area +0.0%), and left 2 endpoints under the margin. The
path above then read +1.533 ns at the tree stage (+0.556 ns without the
margin), with ``fanout40180`` at ``sg13g2_buf_2``, and 291 hold buffers at
the tree stage (290). The trial was not routed, and the flow keeps its
setup margin of 0 at the tree stage.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    8 of 8 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  placement    3 of 3 items passed, 752 s
   PASS  grid         11 of 11 items passed, 886 s
   PASS  macros       7 of 7 items passed, 945 s
   PASS  parasitics   3 of 3 items passed, 988 s
   PASS  electrical   28 of 28 items passed, 989 s
   PASS  slack        63 of 63 items passed, 995 s
   PASS  corners      15 of 15 items passed, 998 s
   PASS  power        5 of 5 items passed, 1006 s
   PASS  exceptions   3 of 3 items passed, 1500 s
   PASS  clocks       21 of 21 items passed, 1501 s
   PASS  constrained  26 of 26 items passed, 1501 s
   PASS  sdc          34 of 34 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  rtl          6 of 6 items passed, 1819 s
   PASS  routing      5 of 5 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  lvs          21 of 21 items passed, 4572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check passes with the same four survivors as in the seventh
run, each with a row in ``signoff/pending``. With ``--record`` the record
check compares nothing and writes the run's figures into
``runs/signoff.csv``. The file in this commit is the one that the run
wrote.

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
     - +0.153
     - +2.597
     - +3.100
     - +0.170
     - +0.111
     - +0.027
   * - shift
     - +1.701
     - +4.918
     - +6.517
     - +0.240
     - +0.111
     - +0.027
   * - capture
     - +1.701
     - +4.918
     - +6.517
     - +0.240
     - +0.111
     - +0.027

Other sign-off figures: clock latency 3.273 ns, clock skew 1.293 ns, clock
slew 77.5 ps, port skew 0.421 ns, IR drop 5.16 mV (0.48%). Power is
48.003 mW, of which the clock takes 23.935 mW (20.931 mW in the seventh
run) and the pads 8.404 mW. There are 76,731 cells after synthesis and
101,864 placed, utilisation 59.25%, 7.59 m of wire, 0 DRC and 0 router
markers. Coverage is 99.81% of lines and 99.83% of branches, with 93.3% of
mutants and 90.0% of control mutants caught. The die area is
9,703,225 um2.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, hand-off SPEF, every mode)
     - insertion 3.381 ns slow (maximum RC; latest
       ``u_packet_unit/u_command/wr_data[31]``), 2.220 ns typical,
       1.526 ns fast: within 3.5 ns. Spread below the taps 0.381 ns slow
       (3.001 to 3.381 ns, 13,121 sinks in func), 0.317 ns typical,
       0.238 ns fast: within 0.5 ns. PASS in every mode
   * - gated flops
     - 97.82%, at least 95%
   * - utilization at floorplan
     - 52.06%
   * - TopMetal2 spacing (TM2.bR)
     - 0
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit (NOTE lines)
   * - power, standard cells
     - full 39.530 mW, four channels 23.470 mW (59.4%), idle 3.769 mW
       (9.5%). Pads 8.400 / 7.390 / 6.380 mW, SRAMs 0.025 / 0.024 /
       0.024 mW. Bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 0.952% / VSS 0.440%; 1.25 times full load VDD 1.190%
       / VSS 0.551%; four channels VDD 0.595% / VSS 0.334%; idle VDD
       0.133% / VSS 0.119%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       all pass, and each script's bad-input self-test fails as it should
   * - bad-input cases (``measure-cases``)
     - every case failed on its own planted miss
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.060 ns (host transmit, fast),
       worst setup +2.017 ns (resets, slow)

The clock balance's added cells (426 delay and group buffers in the
branches, 1,558 delay cells at the taps) raised the clock's power:
sign-off's clock power rose by 3.0 mW and the standard cells' full-load
power by the same, so the four-channel share rose from 58.7% to 59.4%,
0.6 points under its 60% limit.

Wall time
---------

From 17:39:15 to 21:43:26 UTC: 4 h 4 min 11 s (``/usr/bin/time``, exit
status 0), with a peak resident set of 15.6 GB.
