Second release run
==================

Two runs of the changed ECO stage (Causes of the release run's routing,
parasitics and slack misses, sections 3 to 8) were made side by side:

* the release route: the release run's build folder (commit 01a3ee5),
  taken forward with ``make signoff`` at commit 1952c11 from 02:41 UTC.
  Synthesis to detailed routing were reused, since their inputs' content
  had not changed; the ECO ran on four threads.
* the fresh run: a clone of commit e0099c9 on an empty build folder,
  ``make route`` from 02:31:00 to 04:32:05 UTC, then ``make signoff
  SIGNOFF_FLAGS=--record`` at commit 8d3d8fc from 04:36, with the ECO on
  eight threads. Its sign-off was stopped at 06:42, 22 minutes in, and
  ``make signoff SIGNOFF_FLAGS=--record`` was started again at commit
  4f3ca48, whose only change is the pending list (the release route had by
  then passed the slack, clocks, routing, drc and parasitics groups, under
  whose old rows sign-off fails a group with ``nothing fails under the
  pending row``). Every flow stage was reused.

Both runs use the default thread counts (four, eight for routing and the
ECO) of their commits; the release run was made with eight throughout, so
the fresh run's placement, tree and routes differ from the release run's.

Fresh run, stage times
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis and floorplan
     - under 1 min
   * - placement
     - 5 min 30 s
   * - clock tree with repair
     - 6 min 17 s
   * - global route
     - 8 min 08 s
   * - detailed route with antenna rounds
     - 1 h 40 min 19 s
   * - ECO, two rounds, eight threads
     - 1 h 17 min
   * - final layout, seal and fill
     - 13 min
   * - hand-off views
     - about 13 min

ECO
---

The stage's own figures are in Causes of the release run's routing,
parasitics and slack misses, section 8. On the fresh route it took setup
at the slow corner from -0.749 to +0.104 ns and hold at the fast corner
from -0.456 to +0.044 ns (flow SDC, RC corners), with no router marker, no
antenna violation and no single-point path.

Sign-off on the release route (ECO at commit 1952c11)
-----------------------------------------------------

.. code-block:: text

   OPEN  electrical   19 of 28 items passed
         capacitance/func/slow: 4 pins over; worst bank[7] u_sram/u_macro/A_DOUT[8] 109.4 fF (at most 64),
         bank[4] men_q$_DFF_P_/Q 317.6 fF (at most 300)
         capacitance/func/typ and fast: 1 pin over, A_DOUT[8] 98.27 and 87.19 fF
   FAIL  routing      5 of 6 items passed      (the one: nothing fails under the pending row)
   FAIL  drc          3 of 4 items passed      (the same)
   FAIL  lvs          21 of 22 items passed    (the same)
   FAIL  parasitics   3 of 4 items passed      (the same)
   FAIL  slack        63 of 64 items passed    (the same)
   FAIL  clocks       21 of 22 items passed    (the same)
   FAIL  record       7 of 10 items passed     (runs/signoff.csv of this checkout holds the first pass)
   SIGNOFF FAIL sundowner (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack,
         clocks, record; open: electrical

Every failed group failed only on its stale pending row: routing found no
open and no marker, drc no marker, lvs matched, every loaded net had its
parasitics, and timing met in every mode and at every corner:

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
     - +0.169
     - +2.393
     - +2.937
     - +0.232
     - +0.120
     - +0.035
   * - shift
     - +1.662
     - +4.885
     - +6.492
     - +0.232
     - +0.120
     - +0.035
   * - capture
     - +1.662
     - +4.885
     - +6.492
     - +0.232
     - +0.120
     - +0.035

Slack in ns; with every WNS at or above 0, TNS is 0. Other figures of this
run: clock slew 142.3 ps (at most 150), port skew 0.384 ns (at most 1.2),
clock skew 1.49 ns, sign-off power 45.64 mW (clock 21.39 mW), IR drop
0.44%, 0 DRC markers.

Project checks on the release route
-----------------------------------

.. code-block:: text

   FIGURE clock_insertion_func_slow_ns 3.757
   NOTE func slow: 13139 sinks, 2.625 to 3.757 ns, latest bank[7] read_data[31]/CLK
   FIGURE clock_spread_func_slow_ns 1.131
   FAIL func slow: arrival spread 1.131 ns over the skew budget of 0.50 ns
   FIGURE clock_insertion_func_typ_ns 2.543     (spread 0.855)
   FIGURE clock_insertion_func_fast_ns 1.804    (spread 0.661)

From the same routed database the release run measured 3.195, 2.198 and
1.602 ns. That measurement read the 92 open trunk nets with partial
parasitics and had no RC corners. At the typical corner, whose RC did not
change, the latest sink now reads 0.345 ns later; the trunk nets are whole
again, and the ECO routed all of them afresh. How much each of the two
accounts for was not separated. The insertion target of 3.5 ns at the slow
corner is missed, and the spread below the taps misses the 0.5 ns budget by
more than before.

Project checks on the fresh run
-------------------------------

``make signoff`` ran the project's scripts beside sign-off. Their log also
holds lines from the stopped first sign-off of this run, whose scripts wrote
to the same file until they were stopped (among them ``FAILED make
simulate`` and the selftests' bad-input lines); the figures below are those
of the second start, which ran on the same final database.

.. code-block:: text

   FIGURE gated_flop_pct 97.82
   FIGURE utilization_pct 52.09
   FIGURE clock_insertion_func_slow_ns 3.990
   NOTE func slow: 13139 sinks, 2.673 to 3.990 ns, latest bank[7] read_data[31]/CLK
   FIGURE clock_spread_func_slow_ns 1.317
   FAIL func slow: arrival spread 1.317 ns over the skew budget of 0.50 ns
   FIGURE clock_insertion_func_typ_ns 2.745     (spread 1.006)
   FIGURE clock_insertion_func_fast_ns 1.976    (spread 0.807)
   FIGURE tm2_br_violations 0
   PASS standard cells at idle 9.9% and with four channels 57.9% of full load
   PASS VDD 1.04% and VSS 0.51% at 1.25 times full load, within 2.0%

The same figures hold in shift and capture. The clock insertion script
stops at the spread's failure before it judges the insertion, which is
3.990 ns against 3.5 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - of which clock tree
     - VDD drop
     - VSS drop
   * - full load
     - 37.09
     - 21.3
     - 8.95 mV (0.83%)
     - 4.43 mV (0.41%)
   * - four channels
     - 21.48 (57.9%)
     - 12.8
     - 5.50 mV (0.51%)
     - 3.56 mV (0.33%)
   * - idle
     - 3.68 (9.9%)
     - 2.66
     - 2.13 mV (0.20%)
     - 1.03 mV (0.10%)
   * - 1.25 x full load
     -
     -
     - 11.19 mV (1.04%)
     - 5.54 mV (0.51%)

The port slack script (``make port-slack``) on the final database met every
interface; the worst hold is +0.090 ns at the scan inputs (fast corner), the
worst setup +2.372 ns at the resets (slow corner).

The netlist simulations of the second start (Verilator with the kit's cell
models, no delays, no SDF) passed on the final netlist:

.. code-block:: text

   RESET PASS         RTL and netlist: samples 2111 unknown 0
   CHIP_SELECT PASS   RTL and netlist; banks 0 to 8: 47, 46, 45, 44, 43, 42, 41, 42 and 11 selects,
                      each equal to its reads plus writes; 5,120 BIST accesses each, stray 0
   BIST PASS          RESULT bist_fail 0000 time_us 45.5 channels 8
   SCAN PASS          three chains of 4,426 flops, 0 mismatches

Hold buffers: 696 at the tree stage, then 540 in the ECO's first round and
75 in its second (``RSZ-0032``).

Sign-off of the fresh run
-------------------------

The second start of ``make signoff`` (commit 4f3ca48) began at 06:42:39 UTC
and sign-off gave its verdict at about 07:59 UTC:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed
         capacitance/func/slow: 4 pins over; worst bank[7] u_sram/u_macro/A_DOUT[8] 132.4 fF (at most 64),
         bank[8] u_sram/u_macro/A_DOUT[49] 88.02 fF (at most 64); also bank[7] A_DOUT[56] 75.5 fF
         and bank[6] men_q$_DFF_P_/Q 304.2 fF (at most 300); typical 3 pins, fast 2 pins
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          21 of 21 items passed, 4589 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sundowner (not signed off): 28 passed; open: electrical; not applicable: frozen,
         rebuilt, levels, faults, record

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
     - +0.104
     - +2.388
     - +2.933
     - +0.218
     - +0.112
     - +0.044
   * - shift
     - +1.737
     - +4.947
     - +6.541
     - +0.218
     - +0.112
     - +0.044
   * - capture
     - +1.737
     - +4.947
     - +6.541
     - +0.218
     - +0.112
     - +0.044

Slack in ns, read from each mode's and corner's timing report of this
sign-off; with every WNS at or above 0, TNS is 0. Other figures: clock slew
126.0 ps (at most 150), port skew 0.511 ns (at most 1.2), sign-off power
45.66 mW (clock 21.41 mW), IR drop 0.44%, 0 DRC markers, 8.18 m of wire.
Mutants 28 of 30 and 19 of 20, coverage 99.81% of lines and 99.83% of
branches.

``make signoff`` itself ends in failure, since the project's clock insertion
script fails (spread 1.317 ns against 0.5 ns, insertion 3.990 ns against
3.5 ns at the slow corner). The wall time from the start of ``make route`` on
the empty folder (02:31:00) to the verdict was about 5 h 28 min, of which
the stopped first sign-off took 22 min. Only three attempts at closure were
made in all (the first release run and the two ECO runs here), so the
pending list is not the product of three attempts on each item.
