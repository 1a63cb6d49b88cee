ECO stage on the routed design, second round
============================================

The ECO stage reads the routed six-channel database (RTL of commit 01eaa81),
extracts it with OpenRCX, reads the result into the slow and fast corners and
times it with the flow constraints, which take the port budgets against the
clock edge at the pin. It then runs repair_design and repair_timing inside an
incremental global route, legalizes the new and resized cells, reroutes the
changed nets and restores the fillers and supplies.

1. Global route congestion
--------------------------

The previous round stopped at the incremental global route:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR GRT-0116] Global routing finished with congestion.

A bare session on the routed database (start and end of an incremental
global route with no change) showed the cause. The router counts the routed
wires of every other net as blockages, and the routing stage's reserve per
layer was then taken off the tracks that those wires leave free. The table
gives the resources on the routing layers in the three cases.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routing stage, no wires, 0.50/0.45/0.05
     - Routed wires, no reserve
     - Routed wires and 0.50/0.45/0.05
   * - Metal2
     - 547,159
     - 777,529
     - 366,774
   * - Metal3
     - 841,344
     - 1,198,662
     - 612,956
   * - Metal4
     - 1,085,036
     - 976,136
     - 889,090

Metal2 thus kept 47% of its free tracks, and the new nets beside the dense
dump buffers found none. The ECO now applies no reserve on top of the
routed wires. In the run below, 1,194 nets were rerouted without overflow:

.. code-block:: text

   [INFO GRT-0009] rerouting 1194 nets.
   Total          4906823         19218            0.39%             0 /  0 /  0

2. Repairs
----------

The round found the pin-edge port budgets missed at the input ports and the
electrical limits missed on data nets.

.. code-block:: text

   before  setup slow  -1.124 fast   2.737  hold slow  -2.180 fast  -1.135  tns   -1.124
           slew 255 cap 29 fanout 83  antenna nets 0  router markers 0
   [INFO RSZ-0038] Inserted 109 buffers in 204 nets.
   [INFO RSZ-0032] Inserted 555 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0941] changes: 673 new or resized cells, 0 removed, 673 moved,
                   1261 nets rewired, 597 wires removed

repair_timing reached the hold margin of 0.08 ns by its own estimate. The
only setup miss left is scan_out[0] at -0.159 ns, the functional-mode scan
output that needs an exception or a budget of its own.

3. Supplies
-----------

The routed database holds 888,138 supply pins on no net, most of them on
fillers and on cells inserted after the floorplan. global_connect joins all
but twelve: the VDD and VSS pins of the six dont_touch delay cells before
the host output pads, which global_connect passes over. The clock tree
step's own global_connect comes after set_dont_touch, so it leaves the same
twelve. The ECO joins them to the supply net of the pin's name.

4. Detailed route, open
-----------------------

The detailed route stopped in its first iteration, as in the first round:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2228.16, 318.78)
                    end=(2333.28, 319.855), layer Metal4 on net net29742
   Error: eco.tcl, 263 DRT-1010

57 nets were named, none of them touched by the ECO, most at the SRAM pin
rows (y of 1318.99, 1720.32, 1811.29 and 2212.61 um), whose pins lie off the
routing grid. The first round, with every cell unlocked, stopped the same
way on 57 nets, 37 of them the same, so moved cells were not the cause
there either. A decode of the
stored wires of every net found no segment that changes both coordinates,
so the diagonal is made when the router reads the wires back. The next
step is to remove the wires of these nets before the detailed route, as is
done for nets without an access point, once a rule that finds them without
a router run is known.

5. Not run
----------

No ECO database was written, so the after figures, the antenna repair, the
final layout from the ECO and the sign-off groups slack, electrical and grid
were not run. The earlier stages' input hashes differ from the build folder's,
since the constraints and post_cts.tcl changed after the routing run, so
the ECO was run by the stage's ORFS command rather than make.

6. Eight-channel design
-----------------------

On the eight-channel routed database the ECO ran three times with
``make eco``.

1. With the wires of the tie stubs and pad nets taken out, DRT-1010 came
   back on 40 other nets, every one of them with a pin on an SRAM or a pad
   cell (commit 857b343 routes all such nets afresh).
2. With the wires of those 3,154 nets taken out the router started, but it
   routed every net that had a guide against the kept wires and did not
   converge:

   .. code-block:: text

      [INFO DRT-0199]   Number of violations = 1001546.
      [INFO DRT-0199]   Number of violations = 997165.

   The run was stopped after the second iteration.
3. With every signal wire taken out and the guides kept, the detailed route
   reached 0 markers in about 35 minutes, and three antenna rounds left no
   violation. The stage's own figures, flow constraints, OpenRCX extraction:

   .. code-block:: text

      before  setup slow   0.273 fast   2.872  hold slow   0.064 fast  -0.134  tns    0.000
              slew 169 cap 11 fanout 15  antenna nets 0  router markers 0  open supply pins 1166640
      changes: 434 new or resized cells, 0 removed, 434 moved, 102555 nets rewired, 102093 wires removed
      after   setup slow   0.358 fast   2.873  hold slow   0.214 fast   0.035  tns    0.000
              slew 162 cap 12 fanout 7  antenna nets 0  router markers 0  open supply pins 0

repair_design did not clear the slew misses at the SRAM input pins, whose
limit comes from the constraints, and sign-off still reports them
(Sign-off of the eight-channel layout, section 2). The final database and
GDS of the ECO were made by the final recipe's commands run one by one,
because the sign-off run of the earlier layout was still reading
``build/sundowner/final``.

7. Kept wires
-------------

The million markers of the second run in section 6 came from the closing
figures taken before the repairs, not from the repairs. OpenRCX orders every
net's wire before it extracts, and the ordered wire is written back in place
of the router's. A session on a copy of the routed database counted the wire
data of every signal net and decoded every twentieth net:

.. code-block:: text

   SIG start         nets 102093 ordered 0      datalen 8147894 sampled_rects 8621
   SIG after_extract nets 102093 ordered 102093 datalen 3726708 sampled_rects 0

Every patch shape (RECT in the wire) was gone after extract_parasitics,
and the wire ends were re-encoded. ``drt::check_drc`` on the database as
read found no marker. The same check after extract_parasitics stopped at its
limit of 10,000 markers in each of three types:

.. code-block:: text

   MARKERS a 0 in 218 s
   MARKERS b 30397 in 227 s
      10000 violation type: Short
      10000 violation type: Min Area
      10000 violation type: Metal Spacing

The detailed router reads the ordered wires back as they are, so every kept
wire carried its own markers into the first iteration. The non-orthogonal
wires of DRT-1010 at the SRAM and pad pins (section 4) are most likely the
same ordering at pins off the routing grid: in the run below, which keeps
the wires of every untouched net at those pins, the router reported no
DRT-1010.
check_antennas leaves the wires unchanged.

The ECO now copies each signal wire before the first extraction
(``dbWire_create``, ``append``) and puts the copies back once the before
figures are taken. A check of the restored wires read the same data
(checksum 52572425 before and after) and ``drt::check_drc`` found 0
markers. Only the nets whose pins changed or moved lose their wires. Unchanged
cells stay LOCKED through ``detailed_placement``, as before. The router keeps
the other wires in its first three iterations. A pin without an access point
(DRT-1231) has its net's wires taken out, and the route is then run again.
That case did not occur here. Hold endpoints left by repair_timing get a delay
cell by insert_buffer when their setup slack exceeds 1 ns. None were left in
this run. The database and DEF are written before the closing extraction.

The stage ran once, on 4 threads, on a copy of the routed eight-channel
database, using the eco recipe's ORFS command (``run
RUN_SCRIPT=flow/scripts/eco.tcl``). It took 2,149 s of wall time. The table
gives its figures from reports/eco.txt, with flow constraints and OpenRCX
extraction, next to the run with every wire rerouted (section 6), whose log
does not give its thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - All wires rerouted
     - Touched nets only
   * - Setup WNS slow / fast (ns)
     - 0.273 / 2.872
     - 0.358 / 2.873
     - 0.272 / 2.872
   * - Hold WNS slow / fast (ns)
     - 0.064 / -0.134
     - 0.214 / 0.035
     - 0.212 / 0.044
   * - Hold TNS fast (ns)
     - -0.757
     - not recorded
     - 0.000
   * - Slew / cap / fanout misses
     - 169 / 11 / 15
     - 162 / 12 / 7
     - 157 / 11 / 3
   * - Wires removed
     - 
     - 102,093
     - 423
   * - Markers, first iteration
     - 
     - 34,506
     - 1,372
   * - First detailed route (pin access + routing)
     - 
     - 4:12 + 30:54
     - 5:49 + 8:32
   * - Antenna nets, router markers at the end
     - 0 / 0
     - 0 / 0
     - 0 / 0

.. code-block:: text

   [INFO FLW-0941] changes: 434 new or resized cells, 0 removed, 434 moved, 857 nets rewired, 423 wires removed
   [INFO DRT-0199]   Number of violations = 1372.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0199]   Number of violations = 471.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 5 net violations.

One antenna round (repair_antennas, then another detailed route of 7:33
after its pin access) cleared the five nets. The route of the second round
began at 83 markers and ended at 0. The 157 slew misses are the SRAM input
pins of section 6, whose limit repair_design does not meet.

Not checked: the stage was not run by ``make eco``, because the build
folder of the copy holds no earlier stages. The ECO database went through no
GDS, DRC, LVS or sign-off run. The DRT-1231 retry and the delay cells were not
exercised. The design is the previous layout, so the figures only show that
the stage works.

8. After the first release run
------------------------------

The stage's in-place repair of the clock trunk rule's nets left 92 of them
open in the first release run. The stage now routes every net with a
non-default rule afresh in each round, times at sign-off's RC corners, adds
clock adjustments and repairs in up to two rounds (Causes of the release
run's routing, parasitics and slack misses).

9. A pin without access point
-----------------------------

The fourth release run's ECO stopped on DRT-1231 at bank 5's data output
pins, and the same session's second detailed route then held about 1,700
markers all over the core for 40 iterations (runs/release4.rst, The stop
and ECO again). Since commit f815c4c the ECO writes each pin that the
router names to ``5_4_eco_access.txt`` and stops (FLW-0946), and the
flow's ECO rule runs it again from the routed database in a new OpenROAD
session, up to four times, keeping each stopped run's log as
``5_4_eco_stopN.log``. Each round of the new run takes out the wires of the
nets on the listed pin's cell within 25 um of it, with those of the nets
that it touched (``beside pins without access point`` in the round's
change line).

Exercised: the list, the stop and the restart with a stand-in router
error on the pin-side scratch route (an OpenROAD session that reads the
routed database, 22 nets found round bank 5's ``A_DOUT[4]``, a name that
is on no net reported by FLW-0965), and the flow rule's loop with a
stand-in flow (stop, stop, then pass: three runs, two stop logs; four
stops: the rule fails). Not yet exercised: a real DRT-1231 in a run of
the ECO, since neither the pin-side scratch ECO nor the fifth release
run met one.
