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
