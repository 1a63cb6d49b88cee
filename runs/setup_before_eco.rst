Setup before the ECO
====================

The closure demand is a worst setup slack of at least 0 in every mode and
at every corner on the routed database, before the ECO. The eighth release
run met sign-off after its ECO, but its routed database missed by
0.672 ns at the slow corner (runs/release8.rst, Setup before the ECO).
This record gives the two causes that stood behind the routed misses, the
fixes, and the readings at each stage.

The tool's lines
----------------

The ECO's first line on the eighth release run's routed database (flow
SDC, sign-off's RC corners, extracted):

.. code-block:: text

   before  slow  setup wns  -0.672 tns   -0.762  hold wns   0.044 tns    0.000

The same routed database extracted again as the ECO extracts it (the
kit's via resistance, the platform's extraction rules, capacitance scaled
by 1.12 for the slow corner) and read with the func SDC at the slow corner
gave the same worst slack and TNS, from three endpoints:

.. code-block:: text

   worst slack max -0.672
   tns max -0.762
   u_core/g_channel[2].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.010   11.682   -0.672 (VIOLATED)
   u_core/u_clock_reset/bank_enable$_DFF_PN1_/D (sg13g2_sdfrbpq_1)    8.835    8.895   -0.060 (VIOLATED)
   u_core/u_clock_reset/chan_reg_enable[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    8.826    8.856   -0.030 (VIOLATED)
   u_core/g_channel[4].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.075   10.967    0.108 (MET)

At global route (``estimate_parasitics -global_routing`` on the run's
``grouted.odb``) the same endpoints read:

.. code-block:: text

   u_core/u_clock_reset/bank_enable$_DFF_PN1_/D (sg13g2_sdfrbpq_1)    8.858    8.973   -0.115 (VIOLATED)
   u_core/u_clock_reset/chan_reg_enable[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    8.839    8.868   -0.029 (VIOLATED)
   u_core/g_channel[4].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.015   11.035   -0.020 (VIOLATED)
   u_core/g_channel[2].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.977   10.813    0.164 (MET)

From global route to the extraction, channel 4's path gained 0.128 ns
and the two trunk register paths stayed within 0.06 ns, while channel 2's
lost 0.836 ns.

Cause 1: weak drivers on long nets
----------------------------------

Channel 2's ``on`` register reaches its window's ``sec_chip_held``
through ``sg13g2_nand2b_1`` and ``sg13g2_inv_1`` gates that drive 370 um
nets. The tree stage reads those nets at about 0.07 pF with placement
parasitics; routing made them 0.09 to 0.14 pF, so the data path grew by
0.58 ns and the clock by 0.06 ns from the tree stage to the extraction.
The tree stage's repair ran with a setup margin of 0, so a path with
0.556 ns at the tree stage was left as it stood. The same kind of path in
channels 4 and 6 stood within 0.7 ns of the limit at global route.

Cause 2: the trunk's port registers waited for the ECO
------------------------------------------------------

The channel and packet enable registers beside the root gates hang on the
clock trunk, at 0.65 ns at the slow corner against a mean register
arrival of 3.19 ns. The ECO gave them delay cells ahead of their clock
pins (``clock: 9 port register delay cells on 3 nets``) for the port
skew of the scan modes, but the routed database before the ECO had them
early, and two of the three routed misses end at them:

- ``bank_enable``'s data input, and
- ``chan_reg_enable[0]``'s scan input from the lockup latch
  ``u_scan_lockup_1_2``, a shift path that the functional mode times at
  the functional period. The latch opens on the falling edge, its clock
  3.91 ns after the pad, and the register captures on the next rising
  edge with its clock 0.65 ns after the pad: 1.09 ns, of which setup time
  and uncertainty take 0.48 ns after the pessimism credit, against
  0.80 ns through the latch, its driver and a buffer (tree stage of the
  margin-only run).

Fixes
-----

- **Setup margin at the tree stage** (commit 649b59e): the tree stage's
  repair runs with a setup margin of 0.8 ns (``SETUP_SLACK_MARGIN`` in
  the flow's configuration), which covers the 0.64 ns that routing added
  to the channel 2 path with 0.16 ns to spare. The ECO keeps its own
  margin of 0.05 ns.
- **Port register clocks at the tree stage** (commit b2ed639):
  ``flow/scripts/port_register_clock.tcl`` holds the ECO's step, and the
  tree stage calls it after the tap balance and before its repair, on
  placement parasitics. The ECO calls it again on the extracted tree.

Readings
--------

Func SDC, slow corner, in ns. Tree stage and global route are this
project's readings on each run's databases (``estimate_parasitics
-placement`` with the tree stage's Metal4 clock wire, and
``-global_routing``); the routed figure is the ECO's first line.

.. list-table::
   :header-rows: 1

   * - Figure
     - eighth release run (096b7a5)
     - margin only (649b59e, stopped in detailed routing)
     - ninth release run (b2ed639)
   * - tree stage: setup endpoints repaired, cells resized, buffers
     - 0 (margin 0)
     - 30, 33, 3
     - 17, 12, 0
   * - tree stage: hold buffers
     - 290
     - 290
     - 285
   * - channel 2 ``on`` to ``sec_chip_held``, tree stage
     - +0.556
     - +1.533
     - +0.875
   * - ``chan_reg_enable[0]`` scan input, tree stage
     - -0.148
     - -0.186
     - +1.568
   * - worst setup, tree stage
     - -0.148
     - -0.186
     - +0.783
   * - channel 2 ``on`` to ``sec_chip_held``, global route
     - +0.164
     - +1.383
     - +0.921
   * - ``chan_reg_enable[0]`` scan input, global route
     - -0.029
     - -0.106
     - +1.641
   * - worst setup, global route (TNS)
     - -0.115 (-0.347)
     - -0.106 (-0.106)
     - +0.603 (0)
   * - worst setup, routed before the ECO (TNS)
     - -0.672 (-0.762)
     - not reached
     - -0.095 (-0.095)
   * - worst hold, routed before the ECO, fast (TNS)
     - -0.140 (-0.729)
     - not reached
     - -0.172 (-1.274)

The margin-only run (commit 649b59e) was a release run, stopped at
23:00 UTC during its detailed route once its global-route reading showed
the second cause; its tree stage and global route are the columns above.

The ninth release run's routed database
---------------------------------------

Both fixes were in the ninth release run (runs/release9.rst). The ECO's
first lines:

.. code-block:: text

   before  slow  setup wns  -0.095 tns   -0.095  hold wns  -0.005 tns   -0.005
   before  fast  setup wns   3.067 tns    0.000  hold wns  -0.172 tns   -1.274

The trunk register paths passed (``chan_reg_enable[0]``'s scan input
+1.641 ns at global route), and one endpoint still missed, the same
channel 2 path, by 0.095 ns (0.672 ns in the eighth run). Its stages in
the ECO's report (``eco_setup_before.txt``, slow, extracted):

.. code-block:: text

   1.00    5.89 ^ u_core/g_channel[2].u_channel/u_code/_1658_/Y (sg13g2_nor2_2)
   0.56    6.45 ^ u_core/g_channel[2].u_channel/u_window/place32424/X (sg13g2_buf_1)
   0.85    7.43 v u_core/g_channel[2].u_channel/u_window/_0978_/Y (sg13g2_nand2b_1)
   0.98    8.41 ^ u_core/g_channel[2].u_channel/u_window/_0997_/Y (sg13g2_inv_1)
   0.79    9.20 v u_core/g_channel[2].u_channel/u_window/_1070_/Y (sg13g2_nand3_1)
          -0.10   slack (VIOLATED)

The margin repair did not touch these gates: with the trunk register paths
met, the path stood at +0.875 ns at the tree stage, over the 0.8 ns
margin, and the repair resized 12 cells in all. In the margin-only run the
repair kept working on the trunk register miss, resized 33 cells and
buffered the output of ``_1658_`` (``rebuffer46128``, ``sg13g2_buf_8``),
which gave the path +1.533 ns at the tree stage, though ``_0978_`` and
``_0997_`` stayed 1x there too. A margin judged at placement parasitics
leaves a path once it clears the margin, whatever its drivers.

Trial: weak drivers sized at the tree stage
-------------------------------------------

``size_weak_drivers_on`` (``flow/scripts/weak_drivers.tcl``) is the ECO's
weak-driver sizing as one procedure. With ``WEAK_DRIVER_SLACK`` set, the
tree stage runs it before its margin repair, on the five worst paths of
each endpoint under that slack, twice (``flow/scripts/post_cts.tcl``). The
slack of 1.3 ns covers the 1.23 ns that the eighth run's channel 2 path
lost from the tree stage to the routed extraction.

The trial ran ``make groute THREADS=3 WEAK_DRIVER_SLACK=1.3`` at commit
c164411 on a copy of the ninth release run's build up to placement, beside
the release run. Global route, func SDC, slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - ninth release run
     - trial
   * - weak drivers resized at the tree stage
     - none
     - 60 (55 in the first pass; 22 ``buf_1``, 10 ``nand2_1``, 7
       ``buf_2``, 6 ``nor2_1``, 6 ``inv_1`` and 9 others)
   * - margin repair: endpoints, cells resized
     - 17, 12
     - 2, 4
   * - hold buffers at the tree stage
     - 285
     - 284
   * - worst into channel 2's ``sec_chip_held``
     - +0.757
     - +1.408
   * - worst into channel 4's ``sec_chip_held``
     - +0.672
     - +1.550
   * - worst into channel 6's ``sec_chip_held``
     - +0.603
     - +1.553
   * - worst setup (TNS)
     - +0.603 (0)
     - +0.765 (0), SRAM read capture in bank 6
   * - global route overflow, wire
     - none, 9.50 m
     - none, 9.50 m

The trial resized ``_0978_`` to ``sg13g2_nand2b_2``, ``_0997_`` to
``sg13g2_inv_4`` and ``_1658_`` to ``sg13g2_nor2_2`` in the channels
where it was weak, the cells that the ECO resizes.

The trial was then routed (``make route THREADS=12 WEAK_DRIVER_SLACK=1.3``
in the same copy, 01:40 to 02:59 UTC, beside the release run's final
stages and sign-off): 0 markers, with 1 antenna net left for the ECO. Its
routed database, extracted as the ECO extracts and read with the func SDC
at the slow corner (the reading that gave the eighth run's -0.672 ns and
-0.762 ns exactly):

.. code-block:: text

   worst slack max 0.768
   tns max 0.000
   u_core/u_code_fetch/bank[6].u_bank/read_data[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.074   10.306    0.768 (MET)
   u_core/g_channel[2].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.085   10.202    0.884 (MET)
   u_core/g_channel[4].u_channel/u_window/sec_chip_held$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.067    9.380    1.688 (MET)

Setup before the ECO was thus met at the slow corner in the trial, with
0.768 ns to spare, where the release run missed by 0.095 ns. The trial's
hold, insertion and spread were not read, it went through no ECO and no
sign-off, and the flow leaves ``WEAK_DRIVER_SLACK`` unset, so that the
layout built at HEAD stays the ninth release run's.

The tenth release run's routed database
---------------------------------------

The tenth release run (runs/release10.rst, commit 23521ad) ran the
tree-stage weak-driver pass with a slack of 1.3 ns in the flow. Its tree
stage resized 60 weak drivers, as the trial did, and the margin repair
then found 2 endpoints under its margin and resized 4 cells. The ECO's
first lines:

.. code-block:: text

   before  slow  setup wns  -0.068 tns   -0.068  hold wns   0.093 tns    0.000
   before  fast  setup wns   3.056 tns    0.000  hold wns  -0.086 tns   -4.917

One endpoint missed, again channel 2's ``sec_chip_held``, now from the
code NCO's ``sec_index`` through ``sec_index_following[2]``. The routed
database, extracted as the ECO extracts and read with the func SDC at the
slow corner, gave the same -0.068 ns and TNS. Its stages there, with the
same path read on the tree-stage database (placement parasitics) and at
global route (in ns, load in pF):

.. list-table::
   :header-rows: 1

   * - Stage
     - tree stage
     - global route
     - routed
   * - start register ``u_code/sec_index`` Q (``sdfrbpq_1``), delay (load)
     - bit 5: 0.909 (0.133)
     - not read
     - bit 2: 1.242 (0.211)
   * - ``u_code/_1539_`` (``nor3_1``), delay (load)
     - 1.377 (0.088)
     - 1.749 (0.113)
     - 2.175 (0.144)
   * - ``u_window/_0963_`` (``inv_1``), delay (load)
     - 0.487 (0.088)
     - not read
     - 0.666 (0.123)
   * - path slack
     - +1.677
     - +0.734 (the run's worst)
     - -0.068

``_1539_`` sits in channel 2's code NCO at (1233, 1208) um and drives a
multiplexer beside it and the window's ``_0960_`` at (1234, 1672) um, 464
um away. The router laid 683 um of wire for it (470 um on Metal4, 111 on
Metal3, 95 on Metal5 and 7 on Metal2), a detour of 1.4 times the pins'
distance, and the register ``sec_index[2]`` drives 936 um. The path lost
1.745 ns from the tree stage to the routed extraction, against the 1.23
ns of the eighth run's path, on which the slack of 1.3 ns was set.

The pass did not see ``_1539_`` for two reasons. Its path stood at
+1.677 ns, over the 1.3 ns slack; and the pass reads the five worst paths
of each endpoint, and the five worst into channel 2's ``sec_chip_held``
(+1.457 to +1.635 ns) do not pass through it. Register outputs were not
read at all. The 1.3 ns trial's tree-stage database gives the path the
same +1.677 ns; its routes gave channel 2 +1.408 ns at global route and
+0.884 ns routed, this run's +0.734 and -0.068 ns. Why the two global
routes differ was not found: both tree stages ran on four threads and
global route on twelve, and the hold buffers at the tree stage were 284
against 285. The trial was thus not a measure of the margin that the
pass leaves: one route met the path and the next did not.

Trials: every weak pin under 2.0 ns
-----------------------------------

Two trials ran on copies of the tenth run's build up to placement, with
``WEAK_DRIVER_SLACK`` at 2.0 ns, which covers the 1.745 ns that this path
lost:

- Path trial (``make groute THREADS=12``): the same pass, with register
  outputs (``Q``) read too. It resized 187 cells (30 registers), but not
  ``_1539_``, whose path is still not among the endpoint's five worst.
  Its detailed route was stopped 38 minutes in, once the pin trial's
  global route was read.
- Pin trial: ``size_weak_driver_pins`` reads every output pin of a drive
  1 or 2 cell, registers included, whose slack is under 2.0 ns, and
  resizes it where its stage (its latest arrival less the latest arrival
  at the cell's inputs, or at its clock pin for a register) is 0.35 ns or
  more. Two passes resized 124 cells (43 registers, 16 ``nand2_1``, 14
  ``buf_1``, 12 ``nor3_1``, 12 ``nor2_1``, 11 ``inv_1`` and 16 others),
  ``_1539_`` among them. One pass took 29 s on the tenth run's tree-stage
  database.

Global route, func SDC, slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - tenth release run (1.3 ns, paths)
     - path trial (2.0 ns)
     - pin trial (2.0 ns)
   * - weak drivers resized at the tree stage
     - 60
     - 187
     - 124
   * - hold buffers at the tree stage
     - 285
     - 285
     - 286
   * - ``_1539_`` at global route
     - ``nor3_1``, 1.749 (0.113 pF)
     - ``nor3_1``, 1.460 (0.093 pF)
     - ``nor3_2``, 0.753 (0.091 pF)
   * - worst into ``sec_chip_held``, channels 0 to 7
     - +1.154, +1.616, **+0.734**, +1.809, +1.568, +1.569, +1.553, +1.670
     - +1.780, +2.730, +1.396, +2.053, +1.752, +1.815, +1.745, **+1.323**
     - +1.462, +1.989, **+1.440**, +1.903, +1.596, +1.514, +1.508, +1.668
   * - worst setup (TNS)
     - +0.734 (0)
     - +0.765 (0), SRAM read capture in bank 6
     - +0.765 (0), SRAM read capture in bank 6
   * - global route overflow
     - none
     - none
     - none

The pin trial's detailed route (``make route THREADS=12`` in its copy)
started at 07:43 UTC; at 09:30 it was in its third antenna round and had
not ended, so its routed slack was not read. The trial went through no
ECO and no sign-off.

Status
------

Setup before the ECO is **met** by the eleventh release run
(runs/release11.rst, commit e416f8a), the first release run with the pin
pass at 2.0 ns: +0.843 ns at the slow corner on the routed database, TNS
0, in the ECO's report at sign-off's RC corners. The pass resized 225
cells at the tree stage, and the margin repair after it found no endpoint
under its 0.8 ns margin. The ECO had no setup path to repair and no weak
driver to size, and setup stood at +0.726 ns after it.

Before that, setup before the ECO missed in every release run: -0.068 ns
at the slow corner on one endpoint in the tenth (-0.095 ns in the ninth,
-0.672 ns in the eighth). Each run's miss was a different 1x gate on a
long wire on channel 2's way into ``sec_chip_held``, and each time the
tree-stage pass or repair left it at placement parasitics.

Hold before the ECO was -0.183 ns at the fast corner with TNS -0.476 ns
in the eleventh run (tenth: -0.086 ns, TNS -4.917 ns), with 866 hold
buffers in all (510 at the tree stage, 356 in the ECO), against 698.
Whether the pass's larger drivers caused the rise in hold buffers was not
traced. One run does not show how much margin the pass leaves on another
route; the path procedure that the ECO uses is unchanged.
