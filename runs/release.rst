Release run
===========

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` was started
on an empty build folder in a fresh clone of commit 2dce794 at 20:15 UTC. It
was stopped in placement to take in the SRAM clock lead of commit 3474a65,
and started again in the same clone at 20:16, reusing synthesis and the
floorplan, whose inputs had not changed. The ECO stage then stopped with
``ODB-1005`` (``NonDefaultRule clock_trunk already exists``), because it
sourced the routing hook, which creates the clock rule again. Commit 01a3ee5
sets the ECO's layers and keep-outs without that hook, and ``make signoff``
was started again in the same clone at 22:41, reusing every stage up to the
routed database.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - global placement
     - 7 min 26 s
   * - clock tree with repair
     - 8 min 37 s
   * - global route with pin access
     - 9 min 01 s
   * - detailed route with two antenna rounds
     - 1 h 38 min 29 s
   * - ECO
     - about 1 h 20 min (three antenna rounds)

Routed database before the ECO
------------------------------

The ECO stage's own figures on the routed database (flow SDC, extracted):

.. code-block:: text

   [INFO FLW-0940] before  slow  setup wns  -0.276 tns   -0.442  hold wns  -0.057 tns   -0.182
   [INFO FLW-0940] before  fast  setup wns   2.955 tns    0.000  hold wns  -0.405 tns   -9.738
   [INFO FLW-0940] before  slew 19 cap 23 fanout 52  antenna nets 0  router markers 0
   [INFO FLW-0941] changes: 644 new or resized cells, 0 removed, 644 moved, 1278 nets rewired, 639 wires removed

After the ECO
-------------

.. code-block:: text

   [INFO FLW-0940] after   slow  setup wns   0.082 tns    0.000  hold wns   0.025 tns    0.000
   [INFO FLW-0940] after   fast  setup wns   3.157 tns    0.000  hold wns  -0.106 tns   -3.822
   [INFO FLW-0940] after   slew 10 cap 18 fanout 42  antenna nets 0  router markers 0  open supply pins 0

The ECO closed setup at the slow corner (from -0.276 to +0.082 ns) and hold
at the slow corner, and ended with no router marker and no antenna
violation. Hold at the fast corner improved from -0.405 ns (TNS -9.74 ns) to
-0.106 ns (TNS -3.82 ns) but was not closed: the stage added no delay cells
at hold endpoints, since it adds them only where setup has more than 1 ns to
spare. Ten slew, 18 capacitance and 42 fanout misses remain in the flow SDC.

Clock tree, extracted
---------------------

The project's clock insertion script on the final database with each
corner's sign-off extraction (``make clock-insertion``), the same in every
mode:

.. code-block:: text

   FIGURE clock_insertion_func_slow_ns 3.195
   NOTE func slow: 13139 sinks, 0.751 to 3.195 ns, latest u_core/u_code_fetch/bank[7].u_bank/read_data[31]$_DFF_P_/CLK
   FIGURE clock_spread_func_slow_ns 0.959
   NOTE func slow: 13121 sinks below the taps, 2.236 to 3.195 ns
   FAIL func slow: arrival spread 0.959 ns over the skew budget of 0.50 ns
   FIGURE clock_insertion_func_typ_ns 2.198     (spread 0.762)
   FIGURE clock_insertion_func_fast_ns 1.602    (spread 0.633)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (runs/signoff8.rst)
     - Release run
   * - insertion, slow / typical / fast
     - 4.04 / n.r. / 2.08 ns
     - 3.195 / 2.198 / 1.602 ns
   * - arrival spread below the taps, slow
     - 1.59 to 3.25 ns on the six-channel tree
     - 2.236 to 3.195 ns (0.959 ns)
   * - hold buffers at the tree stage
     - 3,061
     - 696
   * - port input delay cells
     - 76
     - 65

Insertion meets the specification's 3.5 ns at every corner with 0.3 ns to
spare, and the root gates' 18 enable flops sit at 0.75 ns in the cluster by
design. The spread misses the skew budget of 0.5 ns. Of the 2,153 sinks
earlier than 2.7 ns, 545 are dump buffer registers, 475 packet buffer rows,
119 crossbar response registers and most of the rest window queues: registers
behind fine gates with 64 to 250 sinks each. The balance step equalizes each
tap's latest sink, so the shallow branches of a deep leaf tree stay early.
Balancing at each fine gate's output, or on each tap's mean, is the next
step; it was not tried here. The clock-slew script found no
``set_max_transition -clock_path`` in the mode SDCs, so it judged nothing;
sign-off's ``clocks`` check holds the 150 ps limit.

Project scripts on the final netlist
------------------------------------

The netlist simulations run the written netlist ``6_final.v`` in Verilator
with the kit's cell models and no delays (no SDF), so they check function
and connectivity, not timing.

.. code-block:: text

   RESET PASS   (RTL and netlist: samples 2111 unknown 0)
   CHIP_SELECT PASS   (RTL and netlist; selects = reads + writes on every bank)
     BANK 0 selects 47 reads 44 writes 3 ... bist 5120 (reads 2560 writes 2560 stray 0)
     BANK 8 selects 11 reads 8 writes 3 ... bist 5120 (reads 2560 writes 2560 stray 0)
   BIST PASS    RESULT bist_fail 0000 time_us 45.5 channels 8
   SCAN PASS    three chains of 4,426 flops, 9, 6 and 5 lockup latches, 0 mismatches
   FIGURE gated_flop_pct 97.82
   FIGURE utilization_pct 52.09
   FIGURE tm2_br_violations 0

The four-state reset simulation of the final netlist now passes, with
``scan_out`` known after reset. The chip-select counts per bank on the
netlist equal those of the RTL (banks 0 to 8: 47, 46, 45, 44, 43, 42, 41,
42 and 11 selects, each equal to its reads plus writes, and 5,120 BIST
accesses each with no stray select).

``make measure`` stopped at the clock insertion script's spread failure, so
the remaining measurements (clock slew, TopMetal2 spacing, power and IR of
the three loads) were run from the same build in a second command, ``make -k
clock-slew tm2-spacing ir-loads``, while sign-off ran.

Power and IR drop of the three loads
------------------------------------

``make ir-loads`` (with ``power-loads`` ahead of it) on the final netlist with
the slow-corner sign-off extraction, over the workload's windows. Power is in
mW. The SRAM figures rest on the kit's slow SRAM view. The IR drop is static,
with each rail fed at the bond pads of its six core supply pads.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock tree
     - SRAMs
     - Pads
     - Ratio
     - VDD drop
     - VSS drop
   * - full load
     - 35.82
     - 20.2
     - 0.025
     - 8.41
     - 100%
     - 8.67 mV (0.80%)
     - 4.28 mV (0.40%)
   * - four channels
     - 20.47
     - 11.9
     - 0.024
     - 7.39
     - 57.1% (60% max)
     - 5.06 mV (0.47%)
     - 3.43 mV (0.32%)
   * - idle
     - 3.39
     - 2.37
     - 0.024
     - 6.38
     - 9.5% (15% max)
     - 1.45 mV (0.13%)
     - 1.01 mV (0.09%)
   * - 1.25 x full load
     -
     -
     -
     -
     -
     - 10.84 mV (1.00%)
     - 5.35 mV (0.50%)

.. code-block:: text

   PASS standard cells at idle 9.5% and with four channels 57.1% of full load
   PASS VDD 1.00% and VSS 0.50% at 1.25 times full load, within 2.0%

The clock column is the power report's clock group (clock buffers, gates and
delay cells). Against the first pass (27.1 mW of clock at full load and 2.55
mW at idle, with 42.94 mW of standard cells), the designed tree with its 1,362
delay cells draws 20.2 mW at full load and 2.37 mW at idle.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
         slew/func/slow: 10 pins over; worst u_core/u_mbist/_1697_/A 2.65 ns (at most 2.507)
         capacitance/func/slow: 11 pins over; worst bank[5] read_data[34] Q 416.9 fF (at most 300)
   FAIL  slack        56 of 63 items passed
         setup/func/slow: -0.48623 ns, channel 3 u_code/sec_index[5] to u_window/sec_chip_held; 2 endpoints
         hold/func/typ: -0.036393 ns; hold/func/fast: -0.094419 ns, read hub rsp_data[383] to
         channel 5 u_window/sec_word[63]; 58 of 28253 endpoints miss
   FAIL  clocks       14 of 21 items passed
         slew/func/typ: 346.98 ps (at most 150), channel 5 window queue0[11]/CLK; 8 of 13298 pins
         port_skew/shift/slow/core_clk: 2.0452 ns (at most 1.2), chan_reg_enable[0]/CLK at 0.6937, mean 2.739
   FAIL  routing      3 of 10 items passed
         opens: 92 of 101508 signal nets open: u_core/u_clock_reset/net41319 (chan_enable[7]/CLK
         does not reach chan_enable[2]/CLK), net41318, ...
         Min_Area Metal3 17, Metal4 114, Metal5 87; Metal_Spacing Metal2 3, Metal3 2; Min_Area Metal2 1

   FAIL  drc          3 of 5 items passed
         rule/M2.b: 3 at (1554.53, 821.00), (2215.39, 1519.00), (2670.53, 633.40)
         rule/M3.b: 1 at (1814.67, 2678.79)

   FAIL  parasitics   0 of 3 items passed: 92 of 101480 loaded nets have partial parasitics
   FAIL  lvs          20 of 21 items passed, 5331 s
         opens: 92 opens: u_core/u_clock_reset/net41319 is in 2 pieces
   SIGNOFF FAIL sundowner (not signed off): 22 passed; failed: routing, drc, lvs,
         parasitics, slack, clocks, electrical

The last segment of ``make signoff`` took 2 h 37 min 54 s of wall time; the
run as a whole took 5 h 33 min from the first start at 20:15 to the verdict
at 01:48 UTC. The figures were written with ``--record`` in the run's clone
and were not copied into this checkout. Every other group passed: lock, design, size, bench,
structure, equiv, coverage, antenna, crossings, placement, power, corners,
macros, gatesim, rtl (without a ``[[retimed]]`` entry), mutants, exceptions,
constrained, sdc, grid and ir.

Every net of the routing failure carries the double-width clock trunk rule
(checked on the final database for the nets named above), while the routing
stage's and the ECO's own checks read 0 markers. The ECO copies each kept
wire before its closing extraction and puts it back afterwards; whether that
copy keeps the rule's wide wires whole was not checked, nor was the routed
database before the ECO run through the routing check. The ECO's extraction
read setup +0.082 ns where sign-off reads -0.486 ns on the same endpoint
class, which these broken trunk wires may explain in part; that was not
checked either.

These open questions were checked after the run (Causes of the release
run's routing, parasitics and slack misses): the routed database before the
ECO passes sign-off's routing group, the wire copy keeps the rule's wires
whole, and the ECO's detailed router lost segments of the trunk-rule nets
that it repaired in place; the setup difference came from sign-off's RC
corners.

The rows of ``signoff/pending`` were cleared at the start of the run, so the
verdict is SIGNOFF FAIL and not OPEN, and the release bars
(``signoff run --release``) were not run. The open items are now listed in
``signoff/pending``. Only this one attempt at closure was run.
