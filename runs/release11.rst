Eleventh release run
====================

The run was one command from a clean checkout on an empty build folder. It
used a clone of commit e416f8a, which carries the reset domain change of
the RTL (runs/reset_domains.rst) and, in the flow, the tree stage's pass
over every weak output pin under 2.0 ns (``size_weak_driver_pins`` in
``flow/scripts/weak_drivers.tcl``, ``WEAK_DRIVER_SLACK = 2.0``), which no
release run had used before (runs/setup_before_eco.rst). In the clone,
``build`` was linked to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=12

started at 18:55:55 UTC. Synthesis to the tree stage ran on four threads.
Global and detailed routing and the ECO ran on twelve, and sign-off ran
with ``-j 12`` beside the project's scripts. A first start of the same
command at commit 76bcd7d (the RTL change alone) was stopped in the tree
stage after 17 minutes so that the release commit would hold the reset
domain simulation as well; nothing of it was reused. Beside the run, CI
ran in a fresh clone from 18:57 to 19:11, and two readings of the
tree-stage database, on one and on two threads, ran at about 19:25.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS sundowner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` exited with status 0 after 12,637 s, 3 h 30 min 37 s
(the run script's clock, from 18:55:55 to 22:26:32 UTC): sign-off passed,
and every project script passed.

The lock check was not applicable in the run, since a clone outside the
project folder has no lock beside it to compare. It was run afterwards in
the same clone, with the lock reachable beside it:

.. code-block:: text

   signoff run signoff/sundowner.toml --only lock --out build/signoff/lock
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PARTIAL sundowner (not signed off): 1 passed; not run: ...

So the lock is met at e416f8a, but not inside the run that gave the
verdict above.

Stage times
-----------

Ends are the times of each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 19:03:57
     - 8 min 2 s
   * - clock tree with weak drivers and repair
     - 19:16:19
     - 12 min 22 s
   * - global route
     - 19:20:44
     - 4 min 25 s
   * - detailed route with antenna rounds, fill cells
     - 20:20:23
     - 59 min 39 s
   * - ECO, one round
     - 20:58:55
     - 38 min 32 s
   * - final layout, seal, fill and hand-off views
     - 21:15:25
     - 16 min 30 s
   * - sign-off and the project's scripts
     - 22:26:32
     - 1 h 11 min 7 s

Tree stage and routing
----------------------

.. code-block:: text

   [INFO FLW-0960] Tap arrivals before balance: 1.333 to 3.306 ns over 404 taps
   [INFO FLW-0961] Tap arrivals after balance: 3.089 to 3.317 ns, 1519 delay cells
   [INFO FLW-0938] Port registers on the trunk: 9 delay cells on 3 clock nets
   [INFO FLW-0939] Weak drivers on near-critical paths resized: 225
   repair_timing -setup_margin 0.8 -hold_margin 0.08 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 622 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 510 hold buffers.

The pin pass resized 225 cells in its two passes (60 for the tenth run's
path pass, 124 in the pin trial on the tenth run's placement), and the
margin repair then found no endpoint under its 0.8 ns setup margin (2 in
the tenth run). Hold at the tree stage needed 510 buffers (285 in the
tenth run); the worst endpoints before repair were bank 1's SRAM data
inputs (-0.195 ns). The latest tap after balance is channel 5's
``clktap40363``, behind five delay cells that the balance added: with the
flow's Metal4 clock wire model the project's insertion script read
3.341 ns on the tree-stage database (``load_mark`` of channel 5's
registers) and a spread of 0.240 ns below the taps. Global route left no
overflow on any layer and 9.43 m of wire; Metal2 was the fullest layer, at
37.06%. The detailed route ended with 0 markers and 0 antenna violations in
59 min 39 s.

ECO
---

The ECO's report (``eco.txt``) gives the flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns   0.843 tns    0.000  hold wns  -0.052 tns   -0.059
   before  fast  setup wns   2.951 tns    0.000  hold wns  -0.183 tns   -0.476
   before  core_clk spread below the taps 0.343 ns (slow)
   before  slew 10 cap 14 fanout 49  antenna nets 0  router markers 0  open supply pins 1185922
   clock: 0 port register delay cells on 0 nets
   round 1 clock sinks: 0 drivers on 0 nets
   round 1 changes: 382 new or resized cells, 0 removed, 382 moved, 2732 nets rewired (1969 with a clock rule, 0 beside pins without access point), 2353 wires removed
   round1  slow  setup wns   0.726 tns    0.000  hold wns   0.199 tns    0.000
   round1  fast  setup wns   2.955 tns    0.000  hold wns   0.052 tns    0.000
   round1  core_clk spread below the taps 0.319 ns (slow)
   round1  slew 10 cap 10 fanout 32  antenna nets 0  router markers 0  open supply pins 1622
   after   slow  setup wns   0.726 tns    0.000  hold wns   0.199 tns    0.000
   after   fast  setup wns   2.955 tns    0.000  hold wns   0.052 tns    0.000
   after   core_clk spread below the taps 0.319 ns (slow)
   after   slew 10 cap 10 fanout 32  antenna nets 0  router markers 0  open supply pins 0

Setup before the ECO is met: +0.843 ns at the slow corner on the routed
database, against -0.068 ns in the tenth run and -0.095 ns in the ninth.
The ECO had no setup path to repair and no weak driver to size. It put a
4x buffer beside four drivers over their capacitance limit and inserted
356 hold buffers, and setup stayed at +0.726 ns after it. Hold missed by
0.183 ns at the fast corner before the ECO, with TNS -0.476 ns (the tenth
run: -0.086 ns, TNS -4.917 ns), and by 0.052 ns at the slow corner. Hold
buffers: 510 at the tree stage and 356 in the ECO, 866 in all (698 in the
tenth run).

Sign-off
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    8 of 8 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  grid         11 of 11 items passed, 848 s
   PASS  parasitics   3 of 3 items passed, 914 s
   PASS  electrical   28 of 28 items passed, 915 s
   PASS  slack        63 of 63 items passed, 921 s
   PASS  corners      15 of 15 items passed, 924 s
   PASS  macros       7 of 7 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  rtl          6 of 6 items passed, 1520 s
   PASS  exceptions   3 of 3 items passed, 1524 s
   PASS  constrained  26 of 26 items passed, 1525 s
   PASS  clocks       21 of 21 items passed, 1525 s
   PASS  sdc          34 of 34 items passed, 1525 s
   PASS  power        5 of 5 items passed, 1545 s
   PASS  routing      5 of 5 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  gatesim      24 of 24 items passed, 2360 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  lvs          21 of 21 items passed, 4259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sundowner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants check passes with the same four survivors as in the tenth
run, each with a row in ``signoff/pending`` that names the line at which
the RTL now leaves it. With ``--record`` the record check compares nothing
and writes the run's figures into ``runs/signoff.csv``; the file in this
commit is the one that the run wrote. Sign-off took 1 h 11 min (1 h 45 min
in the tenth run, which shared the machine with a routing trial); LVS took
most of it.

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
     - +0.726
     - +2.427
     - +2.955
     - +0.199
     - +0.125
     - +0.021
   * - shift
     - +1.763
     - +4.973
     - +6.563
     - +0.252
     - +0.125
     - +0.052
   * - capture
     - +1.763
     - +4.973
     - +6.563
     - +0.252
     - +0.125
     - +0.052

The worst setup path in func at the slow corner runs from the packet
decoder's ``command_fields[40]`` to the symbol buffer's ``base[9]``
(+0.726 ns). The worst hold in func at the fast corner is the output
``host_tx_valid`` (+0.021 ns); inside the core it is +0.052 ns, in the
transmit FIFO. The shift and capture setup figures are the output
``host_tx_clk`` against ``core_clk``.

Other sign-off figures: clock latency 3.293 ns, clock skew 1.182 ns, clock
slew 117.2 ps, port skew 0.372 ns, IR drop 5.11 mV (0.47%). Power is
47.699 mW, of which the clock takes 23.619 mW and the pads 8.406 mW. There
are 76,804 cells after synthesis and 101,699 placed (73,292 logic cells),
utilisation 59.26%, 7.50 m of wire, 0 DRC and 0 router markers. Coverage
is 99.82% of lines and 99.84% of branches, with 93.3% of mutants and 90.0%
of control mutants caught. The die area is 9,703,225 um2.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, hand-off SPEF, every mode)
     - insertion 3.318 ns slow (maximum RC; latest
       ``u_host_port/u_rx_fifo/read_gray[0]``), 2.163 ns typical,
       1.506 ns fast: within 3.5 ns, by 182 ps at the slow corner. Spread
       below the taps 0.319 ns slow (2.999 to 3.318 ns, 13,121 sinks in
       func), 0.238 ns typical, 0.205 ns fast: within 0.5 ns. PASS in
       every mode
   * - gated flops
     - 97.82% (12,988 of 13,278 flops), at least 95%
   * - utilization at floorplan
     - 52.09%
   * - TopMetal2 spacing (TM2.bR)
     - 0
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit. Worst
       clock-network pin 300 ps at the typical corner
       (``clktrunk40683/A``), 362 ps at the slow corner, 263 ps at the
       fast corner
   * - power, standard cells
     - full 39.250 mW, four channels 23.250 mW (59.2%), idle 3.904 mW
       (9.9%). Pads 8.410 / 7.390 / 6.380 mW, SRAMs 0.025 / 0.024 /
       0.024 mW. Bench 40.922 Msps
   * - IR drop at the pads
     - full load VDD 0.889% / VSS 0.362%; 1.25 times full load VDD 1.111%
       / VSS 0.453%; four channels VDD 0.600% / VSS 0.276%; idle VDD
       0.144% / VSS 0.150%
   * - simulations
     - reset (RTL and final netlist), reset domains (RTL), chip selects
       (RTL and final netlist), BIST and scan shift (final netlist) all
       pass, and each script's bad-input self-test fails as it should
       (reset domains: 155 failures on the asynchronous clears)
   * - bad-input cases (``measure-cases``)
     - every case failed on its own planted miss
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.021 ns (host transmit, fast),
       worst setup +2.584 ns (resets, slow)

The insertion came out 124 ps lower than in the tenth run (3.318 against
3.442 ns) and the spread fell from 0.423 to 0.319 ns. The latest sink
moved from the command unit's registers to the host receive FIFO.

Port slack, worst per interface, ns (``build/measure/port_slack.txt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - sample port
     - +10.398
     - +0.903
     - +12.128
     - +0.271
   * - host receive
     - +8.066
     - +0.827
     - +9.754
     - +0.230
   * - host transmit
     - +7.863
     - +0.861
     - +10.125
     - +0.021
   * - resets
     - +2.584
     - n/a
     - +6.225
     - n/a
   * - scan inputs (shift and capture)
     - +21.283
     - +0.568
     - +26.448
     - +0.132
   * - scan outputs (shift and capture)
     - +20.687
     - +7.082
     - +25.883
     - +2.826

Wall time
---------

From 18:55:55 to 22:26:32 UTC: 12,637 s, 3 h 30 min 37 s, exit status 0.
The run script took the time with ``date`` before and after ``make``; no
``/usr/bin/time`` figure and no peak memory were taken for this run.
