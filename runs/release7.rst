Seventh release run
===================

The run was one command from a clean checkout on an empty build folder. It
used a clone of commit df74eab, which carries the sixth release run's design
and flow plus two fixes: the SRAM input trees that keep each channel mouth
within eight loads (commit 85689ea) and the ECO's split of core nets over
eight loads (commit 7a60e8f). In the clone, ``build`` was linked to an empty
folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 12:04:48 UTC. Synthesis to the tree stage ran on four threads.
Detailed routing and the ECO ran on twelve, and sign-off ran with ``-j 12``
beside the project's scripts. Nothing was restarted or reused, and nothing
else ran on the machine after 13:01 UTC. Before that, the ECO trial of
``runs/clock_tree.rst`` (Fifth attempt) shared the machine during synthesis,
the tree stage and the first half of detailed routing.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited with status 2 after 3 h 50 min 50 s
(``/usr/bin/time``). The reason was the project's clock insertion script,
which fails on the arrival spread below the taps at the slow corner in every
mode:

.. code-block:: text

   FAIL func slow: arrival spread 0.611 ns over the skew budget of 0.50 ns
   FAIL shift slow: arrival spread 0.611 ns over the skew budget of 0.50 ns
   FAIL capture slow: arrival spread 0.611 ns over the skew budget of 0.50 ns
   make[1]: *** [Makefile:57: clock-insertion] Error 1
   FAILED make measure

Every other project script passed. The spread stays open in
``signoff/pending`` (``clock_spread``). Sign-off does not judge it, and its
own clock groups pass.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 12:12:00
     - 7 min 12 s
   * - clock tree with repair
     - 12:20:46
     - 8 min 46 s
   * - global route
     - 12:26:33
     - 5 min 47 s
   * - detailed route with antenna rounds, fill cells
     - 13:26:14
     - 59 min 41 s
   * - ECO, one round
     - 13:53:13
     - 26 min 59 s
   * - final layout, seal, fill and hand-off views
     - 14:09:49
     - 16 min 36 s
   * - sign-off and the project's scripts
     - 15:55:38
     - 1 h 45 min 49 s

Sign-off took 1 h 46 min, and LVS took most of it (6,336 s from its start).

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0940] Fine clock gates placed at their sinks: 323, 0 of them twins for the far side of a macro, 0 moved off a macro
   [INFO FLW-0941] Clock trunks: 413 taps, 163 repeaters, 5 taps on the rib level that crosses no macro
   [INFO FLW-0960] Tap arrivals before balance: 1.303 to 3.281 ns over 413 taps
   [INFO FLW-0961] Tap arrivals after balance: 2.795 to 3.268 ns, 1357 delay cells
   [INFO RSZ-0032] Inserted 420 hold buffers.

Global route left no overflow on any layer and 9.46 m of wire; Metal2 was
the fullest layer, at 37.1%. The detailed route ended with 0 markers and 0
antenna violations.

ECO
---

The ECO's report (``eco.txt``) gives the flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.034 tns   -0.041  hold wns   0.112 tns    0.000
   before  fast  setup wns   2.363 tns    0.000  hold wns  -0.167 tns   -0.779
   before  core_clk spread below the taps 0.613 ns (slow)
   before  slew 10 cap 12 fanout 59  antenna nets 0  router markers 0  open supply pins 1198522
   clock: 9 port register delay cells on 3 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 376 new or resized cells, 0 removed, 376 moved, 2302 nets rewired (1577 with a clock rule, 0 beside pins without access point), 1936 wires removed
   round1  slow  setup wns   0.183 tns    0.000  hold wns   0.209 tns    0.000
   round1  fast  setup wns   3.139 tns    0.000  hold wns   0.039 tns    0.000
   round1  core_clk spread below the taps 0.611 ns (slow)
   after   slow  setup wns   0.183 tns    0.000  hold wns   0.209 tns    0.000
   after   fast  setup wns   3.139 tns    0.000  hold wns   0.039 tns    0.000
   after   core_clk spread below the taps 0.611 ns (slow)
   after   slew 10 cap 10 fanout 35  antenna nets 0  router markers 0  open supply pins 0

Before the ECO, setup missed by 0.034 ns at the slow corner, from channel
2's ``on`` register to its window's ``sec_chip_held``. The miss comes from
skew: the launch clock reaches ``on`` at 3.08 ns, while the capture clock
reaches the window register at 2.80 ns (11.49 ns less the 8.69 ns period),
0.28 ns earlier, with 7.97 ns of data path. The aim of WNS of
at least 0 on the routed database before the ECO is therefore not met, and
it falls with the spread (Clock spread, below). Hold missed by
0.167 ns at the fast corner, from the ``smp_rst_n`` port into its reset
synchronizer, as in the sixth release run. The ECO's repair found no
core net over eight loads. It inserted 319 hold buffers, and one round met
both misses. Hold buffers: 420 at the tree stage and 319 in the ECO, 739 in
all (780 in the sixth release run). The remaining slew, capacitance and
fanout counts in the ECO's own measure are the pad and macro pins that
sign-off holds to other limits (its electrical notes below).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        17 of 17 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  placement    3 of 3 items passed, 474 s
   PASS  antenna      1 of 1 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  crossings    8 of 8 items passed, 800 s
   PASS  parasitics   3 of 3 items passed, 814 s
   PASS  electrical   28 of 28 items passed, 815 s
           note: 10 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
           note: 576 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        63 of 63 items passed, 820 s
   PASS  corners      15 of 15 items passed, 821 s
   PASS  power        5 of 5 items passed, 850 s
   PASS  macros       7 of 7 items passed, 853 s
   PASS  grid         11 of 11 items passed, 983 s
   PASS  constrained  26 of 26 items passed, 1180 s
   PASS  exceptions   3 of 3 items passed, 1180 s
   PASS  clocks       21 of 21 items passed, 1181 s
   PASS  sdc          34 of 34 items passed, 1181 s
   PASS  rtl          6 of 6 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  routing      5 of 5 items passed, 1984 s
   PASS  gatesim      24 of 24 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  lvs          21 of 21 items passed, 6336 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundowner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check passes with four survivors: 4 (``rx_nonempty`` stuck at
1), 26 (``bist_start_delay1`` without its reset), control 91 (``write_freq``
in ``write_mark``) and control 103 (``pending`` stuck at 1). Each has a row
in ``signoff/pending``. With ``--record`` the record check compares nothing
and writes the run's figures into ``runs/signoff.csv``. The file in this
commit is the one that the run wrote.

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
     - +0.183
     - +2.642
     - +3.139
     - +0.209
     - +0.131
     - +0.009
   * - shift
     - +1.722
     - +4.938
     - +6.533
     - +0.210
     - +0.131
     - +0.039
   * - capture
     - +1.722
     - +4.938
     - +6.533
     - +0.209
     - +0.131
     - +0.039

Other sign-off figures: clock latency 3.292 ns, clock skew 1.176 ns, clock
slew 83.6 ps, port skew 0.303 ns, IR drop 4.84 mV (0.45%). Power is
45.003 mW, of which the clock takes 20.931 mW and the pads 8.409 mW. There
are 76,731 cells after synthesis and 101,352 placed, utilisation 58.84%,
7.56 m of wire, 0 DRC and 0 router markers. Coverage is 99.81% of lines and
99.83% of branches, with 93.3% of mutants and 90.0% of control mutants
caught. The die area is 9,703,225 um2.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, hand-off SPEF, every mode)
     - insertion 3.374 ns slow (maximum RC; latest
       ``u_packet_unit/u_command/wr_data[0]``), 2.217 ns typical, 1.526 ns
       fast: within 3.5 ns. Spread below the taps 0.611 ns slow (2.762 to
       3.374 ns, 13,121 sinks in func): FAIL against 0.5 ns. Typical
       0.445 ns, fast 0.338 ns
   * - gated flops
     - 97.82%, at least 95%
   * - utilization at floorplan
     - 52.06%
   * - TopMetal2 spacing (TM2.bR)
     - 0
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit (NOTE lines)
   * - power, standard cells
     - full 36.530 mW, four channels 21.460 mW (58.7%), idle 3.439 mW
       (9.4%). Pads 8.410 / 7.390 / 6.390 mW, SRAMs 0.025 / 0.024 /
       0.024 mW. Bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 0.833% / VSS 0.428%; 1.25 times full load VDD 1.042%
       / VSS 0.535%; four channels VDD 0.567% / VSS 0.328%; idle VDD
       0.130% / VSS 0.096%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       all pass, and each script's bad-input self-test fails as it should
   * - bad-input cases (``measure-cases``)
     - every case failed. In this build folder, though, the ungated-flops
       case stopped on a missing ``cases`` folder and not on its planted
       miss (``couldn't open "build/measure/cases/u.txt"``). The case list
       since requires each case's own FAIL line (commit 3f3a459). Run
       alone at that commit, every case fails for its own reason, and a
       case pointed at a missing design fails the target

Clock spread
------------

The spread below the taps was 0.611 ns at the slow corner. The sixth
release run had 0.717 ns and the fifth 0.644 ns. The earliest sinks are the
root gate enable registers of ``u_clock_reset`` that hang below a tap, bank
8's BIST clock pin and channel window queues, at 2.76 to 2.80 ns. The latest
are the packet unit's command write data, the read hub's response registers
and the code fetch read data registers, at 3.30 to 3.374 ns. The tree stage
reported the same tap arrivals and delay cells as in the sixth release run
(2.795 to 3.268 ns, 1,357 cells). Only the SRAM input trees differ ahead of
routing. Yet the routed figure moved by 0.1 ns: the ECO measured 0.613 ns
before its round (0.682 ns in the sixth run), and the hand-off extraction
read 0.611 ns. The spread therefore follows the routed wires of the tree
more than its design at the tree stage.

The sinks that the budget leaves out are few and grouped. Counted from the
script's listing (``insertion_func_slow.txt``, every sink including the
root gate cluster), 300 of the 13,139 sinks lie more than 0.5 ns before the
latest. Of these, 160 are in channel 0 and 66 in channel 7, mostly window
queue and stream registers. Another 26 are in channels 2, 3 and 5, 30 are
bank registers and SRAM clock pins, and 18 are clock-control enables. At
the other end, 518 sinks lie above 3.2 ns, and the 134 above 3.30 ns are
read data registers of banks 0 to 2, the packet unit's command write data
and the read hub's responses. A sixth attempt can therefore aim at a few
taps, delaying channel 0's and channel 7's window taps or speeding up the
branch that feeds banks 0 to 2, rather than at the whole tree.

Wall time
---------

From 12:04:48 to 15:55:38 UTC: 3 h 50 min 50 s (``/usr/bin/time``, exit
status 2 from the clock insertion script), with a peak resident set of
16.3 GB.
