Causes of the release run's routing, parasitics and slack misses
================================================================

The release run (Release run) failed sign-off in routing, drc, lvs,
parasitics, slack, clocks and electrical. This record gives the checks made
on its databases afterwards, the causes found and the changes to the ECO
stage. Each check was run on the release run's own files (commit 01a3ee5).

1. The routed database before the ECO
-------------------------------------

Sign-off's routing group was run alone on the routed database, before the
ECO (``signoff run`` with ``--only routing`` on a configuration that names
``build/sundowner/route/routed.odb``, in a folder of its own):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 349 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=8.1857e+06

So the detailed router's first route was whole: no open, no minimum-area
and no spacing marker. The 92 opens and 224 markers of the release run came
from the ECO.

2. The ECO's wire copy
----------------------

The ECO copies every wire before its first extraction and puts the copies
back (ECO stage on the routed design, section 7). A session that only
copied and restored every wire of the routed database and wrote a DEF gave
a file identical to the DEF of the database as read (``cmp`` found no
difference). The copy keeps the rule's wide wires whole, and is not the
cause.

3. The ECO's detailed route on trunk-rule nets
-----------------------------------------------

Of the 1,537 nets with the ``clock_trunk`` rule, 1,470 had other wires after
the ECO than before it (wire length and shape count per net), although the
ECO took out the wires of none of them: the detailed router repaired them in
place. In the ECO's DEF, a path of a single point, with no segment and no
via, stands where a segment of such a net is missing. For
``u_core/g_channel[6].u_channel/u_regs/net41051``, the routed database has

.. code-block:: text

   NEW Metal5 ( 1177940 719460 200 ) ( 1245120 * 200 )

and the ECO's database has, in its place,

.. code-block:: text

   NEW Metal5 ( 1209600 719460 200 )
   NEW Metal5 ( 1176480 719880 200 ) ( 1209600 * 200 )
   NEW Metal5 ( 1209600 719460 200 ) ( * 719880 200 )

so the wire from x = 1209.6 to 1245.12 um is gone, and with it the join to
the via at 1245.12 um (sign-off: ``clkdelay41954/A ... does not reach
clktrunk41052/X``). A count of such single-point paths:

.. list-table::
   :header-rows: 1

   * - DEF
     - Single-point paths
     - Nets
   * - routed database (before the ECO)
     - 0
     - 0
   * - ECO database
     - 186
     - 92, every one with the trunk rule

The 92 nets are the 92 opens of the routing, lvs and parasitics groups.
The ECO now takes out the wires of every net with a non-default rule in
each round, so that the router routes them from their guides, as in the
routing stage, and it counts the single-point paths in the DEF that it
writes and stops on any (FLW-0949).

4. Extraction corners
---------------------

The ECO's own extraction read the worst setup path of the release run at
+0.082 ns, where sign-off read -0.486 ns, and the stage delays of the weak
drivers on long wires differed by about 10%. Sign-off times the slow corner
with maximum RC and the fast corner with minimum RC (``signoff help
timing``). The kit has one set of extraction rules, which is nominal, and
sign-off scales the capacitance of each corner's SPEF through its unit. The
ECO and the hand-off views read a copy of each extraction scaled the same
way: 1.12 at the slow corner, 0.88 at the fast corner and 1.0 at the
typical corner.

The flow's database also keeps the platform's via resistance for estimates
(2 ohms for Via1 to Via4), where the kit's technology LEF gives 20 ohms and
sign-off's extraction takes the LEF's. The ECO and the views set the LEF's
values back before they extract. On the release run's routed database the
ECO's figures before repair were the same to the picosecond with either set
of values; the RC corner accounts for the difference:

.. code-block:: text

   nominal RC, platform vias:  before  slow  setup wns  -0.276 tns   -0.442  hold wns  -0.057
                               before  fast  setup wns   2.955 tns    0.000  hold wns  -0.405
   nominal RC, LEF vias:       before  slow  setup wns  -0.276 tns   -0.442  hold wns  -0.057
                               before  fast  setup wns   2.955 tns    0.000  hold wns  -0.405
   RC corners, LEF vias:       before  slow  setup wns  -0.505 tns   -2.890  hold wns  -0.033
                               before  fast  setup wns   2.997 tns    0.000  hold wns  -0.428

5. Electrical margins
---------------------

The release run's ECO repaired the capacitance misses on its estimate and
routed the new nets; bank 5's read capture outputs then came back at up to
417 fF against 300 fF. ``repair_design`` in the ECO now keeps a margin of
20% on slew and capacitance.

6. Clock adjustments
--------------------

Two items of sign-off's clocks group are met in the ECO, on the extracted
tree:

* Port skew in the scan modes (2.05 ns against 1.2 ns at the slow corner):
  the root gates' 18 enable flops hang on the trunk at 0.76 ns, against a
  mean register arrival of 3.13 ns (slow, maximum RC). Every flop more than
  1.0 ns before the mean gets, for each trunk net, a driver (sg13g2_buf_8)
  and delay cells (sg13g2_dlygate4sd3_1) ahead of its clock pins, up to
  0.5 ns before the mean. Their data go only to the root gates' enables,
  which the trunk clocks at 0.8 to 1.0 ns, so the launch moves later within
  a whole period.
* Clock slew of 347 ps at the typical corner on 8 pins of a channel 5
  window queue: a leaf net whose driver stands up to 500 um from its sinks.
  Clock pins over 0.19 ns of slew at the slow corner get a driver
  (sg13g2_buf_8) at the centroid of each group of sinks within 100 um.

7. Rounds
---------

The ECO repairs, legalizes and routes in up to two rounds. The second round
repairs on the extraction of the first, and runs only where the first left
a setup or hold miss at either corner or a core pin over its slew or
capacitance limit. The pads' own slew and capacitance limits are left to
sign-off's port entries.

8. The changed ECO on two routed databases
------------------------------------------

The changed stage ran on two routed databases: the release run's (commit
01a3ee5, in its own build folder, ECO at commit 1952c11 on four threads),
and that of a fresh run from an empty build folder (routing stage at commit
e0099c9, ECO at commit 8d3d8fc on eight threads). The stage's own figures,
flow SDC with the RC corners (``eco.txt``):

.. code-block:: text

   release run's route, ECO at 1952c11
   before  slow  setup wns  -0.505 tns   -2.890  hold wns  -0.033 tns   -0.049
   before  fast  setup wns   2.997 tns    0.000  hold wns  -0.428 tns   -7.339
   clock: 9 port register delay cells on 3 nets, 3 sink drivers on 2 nets
   round 1 changes: 699 new or resized cells, 0 removed, 699 moved, 2967 nets rewired (1549 with a clock rule), 2306 wires removed
   round1  slow  setup wns   0.028 tns    0.000  hold wns   0.223 tns    0.000
   round1  fast  setup wns   2.941 tns    0.000  hold wns   0.033 tns    0.000
   round1  slew 10 cap 16 fanout 41  antenna nets 0  router markers 0
   round 2 changes: 72 new or resized cells, 0 removed, 72 moved, 1688 nets rewired (1549 with a clock rule), 1617 wires removed
   round2  slow  setup wns   0.169 tns    0.000  hold wns   0.232 tns    0.000
   round2  fast  setup wns   2.937 tns    0.000  hold wns   0.035 tns    0.000
   single-point paths: 0 on 0 nets
   after   slew 10 cap 16 fanout 37  antenna nets 0  router markers 0  open supply pins 0

   fresh run's route, ECO at 8d3d8fc
   before  slow  setup wns  -0.749 tns   -2.178  hold wns  -0.136 tns   -0.377
   before  fast  setup wns   2.979 tns    0.000  hold wns  -0.456 tns  -13.462
   clock: 9 port register delay cells on 3 nets, 1 sink drivers on 1 nets
   round 1 changes: 617 new or resized cells, 0 removed, 617 moved, 2787 nets rewired (1549 with a clock rule), 2198 wires removed
   round1  slow  setup wns   0.022 tns    0.000  hold wns   0.198 tns    0.000
   round1  fast  setup wns   2.939 tns    0.000  hold wns   0.022 tns    0.000
   round1  slew 10 cap 14 fanout 41  antenna nets 0  router markers 0
   round 2 changes: 80 new or resized cells, 0 removed, 80 moved, 1709 nets rewired (1549 with a clock rule), 1630 wires removed
   round2  slow  setup wns   0.104 tns    0.000  hold wns   0.218 tns    0.000
   round2  fast  setup wns   2.933 tns    0.000  hold wns   0.044 tns    0.000

The ten slew and ten capacitance misses in every line are the output pads'
board-side pins, which sign-off judges by the ports' own entries. The
release run's route needed three antenna passes in round one (16, 3 and 1
nets), each 10 to 15 minutes; the stage now places diodes with a margin of
20% and allows five passes a round.

Both rounds left core capacitance misses at the slow corner (maximum RC),
which ``repair_design`` did not clear with its 20% margin. On the release
run's route, six remain (the ECO's own report):

.. code-block:: text

   bank[7] u_sram/u_macro/A_DOUT[8]      0.06    0.11   -0.05 (VIOLATED)
   bank[4] men_q$_DFF_P_/Q               0.30    0.32   -0.02 (VIOLATED)
   bank[7] place40037/X                  0.30    0.32   -0.02 (VIOLATED)
   bank[7] u_sram/u_macro/A_DOUT[56]     0.06    0.07   -0.01 (VIOLATED)
   bank[8] u_sram/u_macro/A_DOUT[51]     0.06    0.07   -0.00 (VIOLATED)
   place38245/X                          0.30    0.30   -0.00 (VIOLATED)

The SRAM output A_DOUT[8] of bank 7 drives one buffer that
``repair_design`` placed 100 um away over 181 um of wire among the SRAM pin
rows; ``place40037`` drives eight read capture scan enables over 612 um.
A buffer at each such driver pin, inside the ECO, is the next step; it was
not tried.
