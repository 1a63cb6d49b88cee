Read capture registers on the pin side
======================================

Setup before the ECO is the third class of misses: the routed database
misses setup at the slow corner, and the ECO has to mend it (two rounds in
the third and fourth release runs).

The tool's lines
----------------

The fourth release run's ECO, on the routed database before any change
(``eco_setup_before.txt``, flow SDC, slow corner, extracted):

.. code-block:: text

   Startpoint: u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro
   Endpoint: u_core/u_code_fetch/bank[7].u_bank/read_data[26]$_DFF_P_
      0.00    3.10 ^ u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.79    9.89 ^ u_core/u_code_fetch/bank[7].u_bank/u_sram/u_macro/A_DOUT[26] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      1.59   11.48 ^ u_core/u_code_fetch/bank[7].u_bank/u_sram/bypass[26].u_mux/X (sg13g2_mux2_1)
      0.19   11.67 ^ u_core/u_code_fetch/bank[7].u_bank/read_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      0.19   11.12 ^ u_core/u_code_fetch/bank[7].u_bank/_450__twin/GCLK (sg13g2_slgcp_1)
     -0.69   10.70   library setup time
             -0.97   slack (VIOLATED)

   before  slow  setup wns  -0.970 tns   -3.623  hold wns  -0.050 tns   -0.050

The worst endpoints were bank 7's read capture registers ``read_data[26]``
and ``[21]`` (-0.97 and -0.77 ns), channel 3's ``sec_chip_held`` (-0.75 ns)
and bank 7's ``read_data[8]`` (-0.40 ns). The third release run showed the
first three at -0.58, -0.52 and -0.47 ns.

Cause
-----

The macro's clock-to-output takes 6.79 of the 8.695 ns period at the slow
corner, and leaves 1.33 ns for the wire to the capture register and the
skew (doc/spec.rst, timing budgets). Bank 7 is the lowest macro of the east
stack, mirrored (MX), so its pins are on its top edge, facing bank 5 across
the pin channel. Global placement pulls the banks' read capture registers
towards the read hub below the stacks, and on the release placement (the
same in the third and fourth runs) 14 of bank 7's 64 read capture registers
lay below the macro and 4 more beside its far half; the clock tree step gave
them a fine gate of their own on that side (the twin). The bypass
multiplexer of each such register stands at the pins and drives a wire
round the macro, since the SRAMs block Metal1 to Metal4: 1.59 ns for a 1x
multiplexer. Placement parasitics measure a straight line through the macro
and see only part of it, so neither placement nor the tree stage repaired
it.

Fix
---

``flow/scripts/global_place.tcl`` (after global placement, before
legalization and the scan stitch): each read capture register or bypass
multiplexer that lies in the far half of its macro's height, or beyond,
moves into the pin channel, 12 um from the macro's pin edge, at its own x
within the macro's width. The logic and the read hub are unchanged; the
register's own output wire to the hub then goes round the macro, with a
whole cycle less its clock-to-output.

Before and after
----------------

Each stage of the fix was built by the flow's own targets in a scratch
build folder that reused the fourth release run's synthesis and floorplan
(their inputs are the same at commit 7fce14b and with this change; four
threads up to the tree, six for global and detailed routing). The release run's own figures stand as "before". Slack at global
route was read with ``estimate_parasitics -global_routing`` on the stage's
database, functional mode, slow corner only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth release run (before)
     - Pin-side capture (after)
   * - read capture registers below or beside bank 7's far half (placement)
     - 14 below, 4 beside
     - 0 (56 cells moved over the nine banks)
   * - fine gate twins for the far side of a macro
     - 1
     - 0
   * - taps, repeaters, delay cells at the tree stage
     - 435, 185, 1449
     - 430, 183, 1422
   * - tap arrivals after balance (placement parasitics)
     - 2.796 to 3.293 ns
     - 2.795 to 3.298 ns
   * - hold buffers at the tree stage
     - 529
     - 433
   * - global route: wire length, overflow
     - 10.32 m, none
     - 10.13 m, none
   * - global route: setup WNS / TNS (slow)
     - -0.350 / -0.95 ns
     - +0.154 / 0 ns
   * - global route: bank 7 read capture, worst setup
     - -0.350 ns
     - +0.986 ns
   * - global route: channel 3 ``sec_chip_held``
     - -0.11 ns
     - +0.16 ns
   * - detailed route: wall time, markers
     - 1 h 33 min (eight threads), 0
     - 2 h 03 min (six threads), 0
   * - routed, before the ECO: setup WNS / TNS (slow)
     - -0.970 / -3.62 ns
     - -0.476 / -1.00 ns
   * - routed: bank 7 read capture, worst setup
     - -0.970 ns
     - +1.046 ns

The routed figures were read by an OpenROAD script that extracts as the ECO
does (the kit's cut resistances, the kit's extraction rules, the slow
corner's copy at 1.12 times the capacitance, functional SDC); on the fourth
release run's routed database it gives the ECO's own -0.970 / -3.62 ns.

Every read capture register now meets setup with 1.0 ns or more before the
ECO. The routed database still misses, on other paths:

.. code-block:: text

   u_core/u_code_fetch/bank[5].u_bank/_455_/GATE (sg13g2_slgcp_1)                  10.29   10.77   -0.48 (VIOLATED)
   u_core/g_channel[5].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1) 10.98 11.24  -0.26 (VIOLATED)
   u_core/u_clock_reset/bank_enable$_DFF_PN1_/D (sg13g2_sdfrbpq_1)                  8.85    9.02   -0.18 (VIOLATED)
   u_core/g_channel[3].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1) 10.96 11.05  -0.09 (VIOLATED)

The first is the enable of bank 5's fine clock gate: from the bank reset
hold through the bank's arbiter, ending in a 1x NAND that drives the gate's
wire (1.01 ns); the gate's clock arrives 0.76 ns before the launch
register's, since the fine gate stands at its sinks in the pin channel. The
others are the secondary-chip select into ``sec_chip_held`` and the root
gates' enable, as in the third run. Not yet run with this change: the ECO,
the final layout and sign-off. The fourth release run used the placement
without it.

ECO on the pin-side route
-------------------------

The ECO stage of commit f815c4c was run on this scratch route (six
threads, 20:57 to 23:12 UTC, 2 h 14 min; the stage's own report,
``eco.txt``, flow SDC at sign-off's RC corners):

.. code-block:: text

   before  slow  setup wns  -0.476 tns   -0.997  hold wns   0.151 tns    0.000
   before  fast  setup wns   3.183 tns    0.000  hold wns  -0.197 tns   -0.719
   before  core_clk spread below the taps 0.598 ns (slow)
   round 1 changes: 380 new or resized cells, 0 removed, 380 moved, 2414 nets rewired (1655 with a clock rule, 0 beside pins without access point), 2057 wires removed
   round1  slow  setup wns  -0.090 tns   -0.090  hold wns   0.237 tns    0.000
   round 2 changes: 125 new or resized cells, 0 removed, 125 moved, 1902 nets rewired (1655 with a clock rule, 0 beside pins without access point), 1780 wires removed
   after   slow  setup wns   0.062 tns    0.000  hold wns   0.254 tns    0.000
   after   fast  setup wns   2.917 tns    0.000  hold wns   0.063 tns    0.000
   after   core_clk spread below the taps 0.602 ns (slow)
   after   slew 10 cap 10 fanout 37  antenna nets 0  router markers 0  open supply pins 0

Both routes of round 1 and 2 ended with no violation, and no pin lost its
access point. Sixteen drivers got a 4x buffer for their capacitance, most
of them bank 5's and bank 7's read capture outputs, which now stand in the
pin channel and drive their loads across the macro's width. The round 1
miss left for round 2 was channel 1's ``sec_chip_held`` (-0.09 ns), from
the channel's on bit through the code NCO's epoch and the secondary-chip
select. The spread below the taps, on the ECO's extraction, is 0.602 ns
(the third release run's routed database: 0.653 ns). Not run on this
route: the final layout and sign-off.
