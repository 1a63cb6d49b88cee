Fifth release run
=================

One command from a clean checkout on an empty build folder: a clone of
commit f815c4c (read capture on the pin side, ECO slow-sink limit of
0.17 ns, ECO restart on a pin without access point), with ``build`` linked
to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

started at 20:58:38 UTC, with the default thread counts (four for synthesis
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
     - 21:06:25
     - 7 min 47 s
   * - clock tree with repair
     - 21:15:18
     - 8 min 53 s
   * - global route
     - 21:22:59
     - 7 min 41 s
   * - detailed route with antenna rounds, fill cells
     - 23:09:24
     - 1 h 46 min 25 s
   * - ECO, two rounds
     - 01:10:36
     - 2 h 01 min 12 s
   * - final layout, seal, fill and hand-off views
     - 01:28:03
     - 17 min 27 s
   * - sign-off and the project's scripts
     - 03:05:29
     - 1 h 37 min 26 s

Tree stage
----------

.. code-block:: text

   [INFO FLW-0977] Read capture registers and bypass multiplexers moved to their macro's pin side: 56
   [INFO FLW-0940] Fine clock gates placed at their sinks: 323, 0 of them twins for the far side of a macro, 0 moved off a macro
   [INFO FLW-0941] Clock trunks: 430 taps, 183 repeaters, 17 taps on the rib level that crosses no macro
   [INFO FLW-0961] Tap arrivals after balance: 2.795 to 3.298 ns, 1422 delay cells
   [INFO RSZ-0032] Inserted 433 hold buffers.

These equal the pin-side scratch build's tree stage (Read capture registers
on the pin side): placement and tree are the same at four threads. Global
route: no overflow after 24 extra iterations (19.91% usage, 10.13 m of
wire). The detailed route ended with 0 markers and one antenna net, a
clock trunk net of the host transmit buffer (``net41266``, Metal4
cumulative ratio 206.78 against 200), which the ECO's first round routed
afresh.

ECO
---

The ECO's report (``eco.txt``), flow SDC at sign-off's RC corners:

.. code-block:: text

   before  slow  setup wns  -0.383 tns   -0.990  hold wns   0.128 tns    0.000
   before  fast  setup wns   3.168 tns    0.000  hold wns  -0.195 tns   -0.739
   before  core_clk spread below the taps 0.658 ns (slow)
   before  slew 59 cap 33 fanout 62  antenna nets 1  router markers 0  open supply pins 1194970
   clock: 9 port register delay cells on 3 nets
   round 1 clock sinks: 2 drivers on 1 nets
   round 1 changes: 437 new or resized cells, 0 removed, 437 moved, 2517 nets rewired (1655 with a clock rule, 0 beside pins without access point), 2108 wires removed
   round1  slow  setup wns  -0.326 tns   -2.741  hold wns   0.172 tns    0.000
   round1  fast  setup wns   2.913 tns    0.000  hold wns   0.009 tns    0.000
   round 2 changes: 120 new or resized cells, 0 removed, 120 moved, 1899 nets rewired (1655 with a clock rule, 0 beside pins without access point), 1782 wires removed
   round2  slow  setup wns  -0.149 tns   -1.148  hold wns   0.255 tns    0.000
   round2  fast  setup wns   2.911 tns    0.000  hold wns   0.077 tns    0.000
   after   slow  setup wns  -0.149 tns   -1.148  hold wns   0.255 tns    0.000
   after   fast  setup wns   2.911 tns    0.000  hold wns   0.077 tns    0.000
   after   core_clk spread below the taps 0.644 ns (slow)
   after   slew 10 cap 10 fanout 36  antenna nets 0  router markers 0  open supply pins 0

No pin lost its access point, so the restart of commit f815c4c was not
called. Round 1 gave the one clock net with sinks over 0.17 ns two drivers
and buffered 23 drivers over their capacitance limit. Round 2's route needed
five antenna passes to clear one net. Hold buffers: 433 at the tree stage,
337 and 114 in the two ECO rounds (884; the third release run 865).

Before the ECO, the misses were bank 5's and bank 7's fine gate enables
(-0.38 and -0.34 ns, from the bank reset hold through the arbiter) and the
secondary-chip select into ``sec_chip_held`` of channels 5 and 3 (-0.22
and -0.05 ns). The ECO met those, but its first round left new misses in
the packet unit, from the decoder's ``command_fields[40]`` to the packet
buffer's ``base`` registers, through 1x buffers and 1x NAND gates that
drive long wires (0.75 and 0.92 ns a stage). Round 2's ``repair_timing``
changed only the pins of one gate there, and the ECO ended 0.149 ns short
at the slow corner (TNS -1.148 ns). The ECO does not stop on a timing miss,
so the run went on to sign-off.

Sign-off
--------

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 1186 s
         fail setup/func/slow_1p08V_125C: -0.14891 ns (at least 0), u_core/u_packet_unit/u_decoder/command_fields[40]$_DFF_PN0_/Q to u_core/u_packet_unit/u_buffer/base[1]$_DFF_PN0_/D; 9 of 28296 endpoints miss
   PASS  clocks       21 of 21 items passed, 2393 s
   PASS  electrical   28 of 28 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 2326 s
   PASS  rtl          6 of 6 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2721 s
   PASS  routing      5 of 5 items passed, 2984 s
   PASS  ir           2 of 2 items passed, 2713 s
   PASS  lvs          21 of 21 items passed, 5839 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=9.7032e+06 core_area_um2=5.35e+06 cell_area_um2=1.8062e+06 wire_length_um=8.1537e+06 power_mw=45.968 period_ns=8.695
            setup_slack_ns=-0.14891 hold_slack_ns=0.015463 ...
   SIGNOFF FAIL sundowner (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's slack equals the ECO's own figure (-0.149 ns), on the same
packet unit paths. The clocks group, which failed the third release run on
clock slew, passes. Every other group passed: lock, design, size,
bench, structure, antenna, coverage, equiv, placement, crossings,
parasitics, corners, macros, power, grid, gatesim, exceptions, constrained,
sdc, ir, drc, routing, lvs and goals. The figures were written to
``runs/signoff.csv`` by ``--record`` and copied from the clone.

Worst slack per mode and corner, from sign-off's timing reports (ns):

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
     - -0.149
     - +2.357
     - +2.911
     - +0.255
     - +0.144
     - +0.015
   * - shift
     - +1.674
     - +4.882
     - +6.477
     - +0.255
     - +0.144
     - +0.077
   * - capture
     - +1.674
     - +4.882
     - +6.477
     - +0.255
     - +0.144
     - +0.077

TNS is reported by the ECO only: -1.148 ns at the slow corner in ``func``
(flow SDC, the same extraction); every other mode and corner has no miss.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock insertion (extracted, every mode)
     - 3.362 ns slow (maximum RC), 2.182 ns typical, 1.493 ns fast: within
       3.5 ns
   * - arrival spread below the taps
     - 0.644 ns slow, 0.442 ns typical, 0.320 ns fast: FAIL at slow
       against 0.5 ns
   * - clock slew
     - judges nothing: the SDC sets no clock-path slew limit (NOTE lines)
   * - gated flops
     - 97.82%
   * - utilization at floorplan
     - 52.09%
   * - TopMetal2 spacing
     - 0
   * - power, standard cells
     - full 37.410 mW, four channels 21.690 mW (58.0%), idle 3.651 mW
       (9.8%); pads 8.410 / 7.390 / 6.380 mW, SRAMs 0.025 / 0.024 /
       0.024 mW
   * - IR drop at the pads
     - full load VDD 0.830% / VSS 0.423%; 1.25 times full load VDD 1.038%
       / VSS 0.529%
   * - simulations
     - reset (RTL and final netlist), chip selects, BIST and scan shift
       (three chains of 4,426 flops, 0 mismatches) pass, with each
       script's bad-input self-test failing as it should
   * - bench workload
     - 40.922 Msps; 31 of 31 dumps bit-exact, 0 lost
   * - port slack (``make port-slack``, run afterwards in the same clone)
     - every interface met; worst hold +0.015 ns (host transmit, fast),
       worst setup +2.458 ns (resets, slow)

``make signoff`` exits non-zero: the clock insertion script fails on the
spread, and sign-off fails on slack.

Wall time
---------

From 20:58:38 to 03:05:29 UTC: 6 h 06 min 50 s (``/usr/bin/time``), peak
resident memory 15.1 GB. ``make signoff`` exited with status 2.
