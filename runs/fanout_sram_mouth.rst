Fanout at two SRAM input channel mouths
=======================================

Miss
----

Sign-off's electrical check on the sixth release run (commit 4271aeb),
the same two pins in every mode and at every corner:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 877 s
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_core/u_code_fetch/wire44033/X 15 (at most 8), u_core/u_code_fetch/wire45422/X 15 (at most 8)

The ECO's own figure (``fanout 38`` in ``eco.txt``) counts every net with
more than eight input pins, antenna diodes and macro pins included: it read
36 after the fifth release run's ECO, whose layout passed sign-off's
electrical check, and the ECO did not treat fanout as a miss.

Cause
-----

Both pins are ``sg13g2_buf_8`` cells that ``repair_design`` named
``wire*``, on the net behind a channel mouth buffer of the SRAM input
trees (``flow/scripts/sram_inputs.tcl``). Each drives 15 ``sram_group``
buffers, which read on the tree-stage database of the same run:

.. code-block:: text

   wire44033 sg13g2_buf_8
    net u_core/u_code_fetch/net44032 iterms 16
      u_core/u_code_fetch/sram_group42693 A sg13g2_buf_4
      ... (15 group buffers)

The trees give each signal one group buffer for each run of up to eight
pins within 100 um in a channel, then one mouth buffer for the channel.
The mouth took every group of its channel whatever their count. A BIST
pattern bit that reaches the 64 data pins of both banks beside a channel
makes 15 groups there, and repair later put a wire buffer after the mouth
that inherited all 15. With the bank grant enables of commit f7b0685 the
placement changed enough that this happened on two channels; the fifth
release run had none over the limit.

Fix
---

- At its cause, in the trees (commit 85689ea): a mouth keeps the fanout
  limit of 8. A channel with more groups gets a level of buffers along the
  channel, one for each run of neighbouring groups. At the tree stage on
  the sixth run's placement (a scratch build, ``make cts``): 8 run
  buffers, no core net over eight loads (the sixth run's tree-stage
  database: two, of 15), and the same repair figures (420 hold buffers,
  hold WNS +0.080 ns after hold repair). Not yet through a full run.
- In the ECO (commit 7a60e8f), for a layout that still has such a net:
  each round splits the loads of a core net over eight (antenna diodes
  left out, as sign-off counts them; pads, macros and nets to clock pins
  left out) by location into groups of at most eight, each behind a 4x
  buffer at the group's centre (FLW-0967), and counts such nets as misses
  for the next round.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Core nets over 8 loads
     - Sign-off electrical
   * - sixth release run (commit 4271aeb)
     - 2 (15 loads each)
     - FAIL, 19 of 28 items
   * - sixth run's placement, tree stage with commit 85689ea
     - 0
     - not run
   * - trial, ECO of commit 7a60e8f on the sixth run's routed database (``runs/trial_fanout.rst``)
     - 0 (4 split buffers)
     - PASS, 28 of 28 items
