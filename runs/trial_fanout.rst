Trial: the ECO with the fanout split on the sixth release run
=============================================================

Set-up
------

A fresh clone of commit 7a60e8f (the sixth release run's commit 4271aeb
with the ECO's fanout split, ``runs/fanout_sram_mouth.rst``), with its
``build`` linked to a copy of the sixth release run's stage folders
(synthesis to the hand-off views, copied with their dates). Then, in the
clone,

.. code-block:: text

   make signoff THREADS=12

started at 08:13:04 UTC. The stage stamps compare their inputs' content,
so ``make`` kept synthesis to detailed routing and ran the ECO again from
the routed database (its script had changed), then the final layout, the
views and sign-off. No step was taken by hand. The stages before the ECO
are the sixth release run's, not rebuilt here, and the build folder was
not empty, so this is a trial and not a release run.

ECO
---

.. code-block:: text

   before  slow  setup wns  -0.018 tns   -0.038  hold wns   0.116 tns    0.000
   before  fast  setup wns   2.356 tns    0.000  hold wns  -0.167 tns   -2.249
   [INFO FLW-0967] Round 1: u_core/u_code_fetch/net44032 drove 15 loads, split into groups of at most 8
   [INFO FLW-0967] Round 1: u_core/u_code_fetch/net45421 drove 15 loads, split into groups of at most 8
   [INFO RSZ-0032] Inserted 360 hold buffers.
   round 1 changes: 425 new or resized cells, 0 removed, 425 moved, 2409 nets rewired (1577 with a clock rule, 0 beside pins without access point), 1995 wires removed
   after   slow  setup wns   0.048 tns    0.000  hold wns   0.202 tns    0.000
   after   fast  setup wns   3.123 tns    0.000  hold wns   0.018 tns    0.000
   after   core_clk spread below the taps 0.719 ns (slow)
   after   slew 10 cap 10 fanout 37  antenna nets 0  router markers 0  open supply pins 0

One round, 08:13 to 08:52 UTC (38 min 55 s): the same changes as the
sixth release run's round plus the four split buffers, and the same slack
within 1 ps. Final layout and views ended at 09:09 UTC.

Sign-off
--------

The first ``signoff`` of this ``make signoff`` was killed by the kernel
for want of memory at 09:56 UTC (it ran beside the sign-off run again of
the sixth release run, ``runs/release6.rst``); the project's scripts in the
same ``make`` had run to their end. ``signoff run signoff/sundowner.toml
-j 10`` was then started alone in the clone, 09:57 to 11:21 UTC
(1 h 23 min), without ``--record``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 955 s
   PASS  electrical   28 of 28 items passed, 961 s
   PASS  slack        63 of 63 items passed, 972 s
   PASS  clocks       21 of 21 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  ir           2 of 2 items passed, 2158 s
   PASS  gatesim      24 of 24 items passed, 2206 s
   PASS  routing      5 of 5 items passed, 2415 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  lvs          21 of 21 items passed, 4973 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       19 of 22 items passed, 0 s
         fail power_mw: 45.002, recorded as 45.968 (within 0.919)
         fail setup_slack_ns: 0.047808, recorded as -0.14891 (within 0.174)
         fail wire_length_um: 7.5832e+06, recorded as 8.1537e+06 (within 1.63e+05)
   SIGNOFF FAIL sundowner (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passes, electrical with it (28 of 28; the sixth
release run's layout: 19 of 28). The one failure is the record check: the
figures in ``runs/signoff.csv`` are the fifth release run's, and this run,
without ``--record``, moved from them by more than 2% (setup slack, power
and wire length, all for the better). Worst slack per mode and corner
(ns; TNS 0 everywhere):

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
     - +0.048
     - +2.625
     - +3.123
     - +0.202
     - +0.097
     - +0.006
   * - shift
     - +1.744
     - +4.955
     - +6.546
     - +0.202
     - +0.097
     - +0.018
   * - capture
     - +1.744
     - +4.955
     - +6.546
     - +0.202
     - +0.097
     - +0.018

The project's scripts in the same ``make``: clock insertion 3.458 ns slow,
2.290 ns typical, 1.597 ns fast, spread 0.719 ns slow (FAIL against
0.5 ns), 0.538 typical, 0.411 fast; gated flops 97.82%; standard cells
36.530 / 21.460 (58.7%) / 3.440 mW (9.4%); IR at 1.25 times full load VDD
1.037%, VSS 0.539%; reset, chip select, BIST and scan shift simulations
pass, each self-test failing its bad input. ``make signoff`` exited with
status 2 (the clock insertion script and the killed ``signoff``).

What it shows
-------------

The ECO's fanout split clears the sixth release run's only design miss at
sign-off with no other figure moving by more than a few picoseconds. The
trial is not a release run: the build folder held the sixth run's stages,
the first ``signoff`` was killed and run again by hand, and nothing was
recorded. The spread stays open (``signoff/pending``).
