Eight-channel layout through routing
====================================

The frozen RTL (commit 3d9ee40) was taken through the whole flow on the new
outline, with the clock-tree repair of the six-channel study, the TopMetal2
keep-out and the ECO fixes in place (flow at commit b4a7214 for placement to
routing). Threads were 4 up to the clock tree and 8 for routing.

Stages
------

The stages ran without a restart. Times are wall-clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 12 min
     - 51.98% at floorplan, 53.4% placed; floorplan check 15 of 15
   * - clock tree and repair
     - 4 min 33 s
     - no setup miss at placement parasitics; 264 clock split buffers, 1,324
       repair buffers, 76 pad delay cells, 3,061 hold buffers
   * - global route
     - 6 min
     - no overflow, 18.5% of the resources used; 339 antenna violations
       repaired to 0
   * - detailed route
     - 67 min
     - 0 markers after 22 iterations; five antenna rounds left one
       violation; 7.09 m of wire, 721,793 vias

Figures of the routed database
------------------------------

The ECO stage read the routed database, extracted it with OpenRCX and timed
it with the flow constraints at the slow and fast corners:

.. code-block:: text

   before  setup slow   0.273 fast   2.872  hold slow   0.064 fast  -0.134  tns    0.000
           slew 169 cap 11 fanout 15  antenna nets 0  router markers 0

Utilization of the routed core is 59.8% (1.848 mm2 of standard cells in
103,088 instances and 1.351 mm2 of SRAM on 5.350 mm2). The layout picture
is ``runs/routed.png``.
