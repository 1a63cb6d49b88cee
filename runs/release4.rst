Fourth release run
==================

One command from a clean checkout on an empty build folder: a clone of
commit 7fce14b (the third release run's flow with the ECO's slow-sink limit
at 0.17 ns in every round, for the clock slew miss; runs/release3.rst), with
``build`` linked to an empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

started at 15:19:24 UTC with the default thread counts (four for synthesis
to the tree stage, eight for routing and the ECO). It stopped in the ECO at
18:06:42 UTC (2 h 47 min 18 s, ``make`` exit status 2) and gave no sign-off
verdict.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - synthesis, floorplan and placement
     - 15:27:54
     - 8 min 30 s
   * - clock tree with repair
     - 15:38:17
     - 10 min 23 s
   * - global route
     - 15:47:24
     - 9 min 07 s
   * - detailed route with antenna rounds, fill cells
     - 17:20:37
     - 1 h 33 min 13 s
   * - ECO: stopped in round 1's detailed route
     - 18:06:42
     - 46 min 05 s

The tree stage printed the third release run's lines (435 taps, 185
repeaters, 1,449 delay cells, 529 hold buffers): placement and the tree are
the same at four threads. Global route: no overflow, 10.32 m of wire (third
run 10.33 m). Detailed route: no marker.

The routed database differs from the third run's all the same, since the
router runs on eight threads: the ECO's first figures read

.. code-block:: text

   before  slow  setup wns  -0.970 tns   -3.623  hold wns  -0.050 tns   -0.050
   before  fast  setup wns   3.193 tns    0.000  hold wns  -0.137 tns   -0.626
   before  slew 80 cap 39 fanout 56  antenna nets 0  router markers 0  open supply pins 1194284

against -0.582 ns of setup at the slow corner in the third run, on the same
paths (bank 7's read capture and channel 3's ``sec_chip_held``; see
runs/read_capture_side.rst).

The stop
--------

Round 1 found the clock net that the third run failed on (``FLW-0955``:
1 clock net with sinks over 0.17 ns, 2 drivers), buffered 29 drivers over
their capacitance limit and placed its 436 new or resized cells. Its
detailed route then stopped four times in the second optimization pass,
each time on the next data output pin of bank 5:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core/u_code_fetch/bank\[5\].u_bank/u_sram/u_macro/A_DOUT[4] does not have access point
   [INFO FLW-0946] No access point at ...A_DOUT[4]: net ...macro_dout\[4\] is routed afresh
   ...
   [ERROR DRT-1231] Pin u_core/u_code_fetch/bank\[5\].u_bank/u_sram/u_macro/A_DOUT[7] does not have access point
   [ERROR FLW-0947] Detailed route stopped on pin access four times

Cause: the router names one pin a stop, and the ECO took out only that
pin's net before trying again, up to four times. Eleven of the 29 buffers
stood beside bank 5's read capture outputs, in the pin channel below its
data pins.

Fix (commit 3b8d8ac): a pin without access point takes out the wires of the
nets on the same cell's pins within 25 um (for bank 5's ``A_DOUT[7]``, 21
nets, read on the routed database), and the route is tried up to eight
times.

ECO again
---------

The ECO stage with this fix was run again in the same clone on the run's
routed database (``make eco`` at 19:02 UTC, eight threads). Its first
figures equalled the stopped run's (``before``, and round 1's 436 new or
resized cells), and its own extraction read a spread of 0.720 ns below the
taps (the third run's routed database: 0.653 ns). The route stopped on
``A_DOUT[4]`` (21 nets cleared) and then on ``A_DOUT[7]`` (13 more), and the
third attempt passed the second optimization pass, but then held between
1,744 and 1,737 violations from its fifth iteration to its fortieth, and
again through the antenna pass's route. They lay all over the core, not at bank 5: 1,200
shorts and 535 spacing violations, mostly on Metal2, 392 of them against
the supply rails, the rest on clock trunk and rib nets and data nets. The
stage was stopped at 20:03 UTC as not converging, with no ECO database.
The cause is not found: a route that stops on DRT-1231 may leave its
partial state in the database for the next attempt, which the third release
run, whose route never stopped, did not meet.

So the fourth release run has no ECO database, no final layout and no
sign-off verdict, and the third release run's figures stand. What it did
show:

* the slow-sink check of commit f0d330a finds the third run's clock slew
  net in the first round (1 net, 2 drivers);
* the routed database differs from run to run at eight routing threads,
  by 0.39 ns of setup before the ECO on the same paths;
* the ECO's retry on a pin without access point must not leave a route
  that cannot converge.

Wall time
---------

From 15:19:24 to 18:06:42 UTC: 2 h 47 min 18 s (``/usr/bin/time``), peak
resident memory 11.1 GB, exit status 2. The ECO run again: 19:02 to 20:03
UTC, stopped.
