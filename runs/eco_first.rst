ECO stage on the routed design
==============================

The ECO stage read the routed database, extracted it (OpenRCX, one
extraction read into each corner) and timed it with the flow SDC:

.. code-block:: text

   before   setup slow  -0.174 fast   2.737  hold slow   0.001 fast  -0.085  tns   -0.903  antenna nets 0  router markers 0

The six setup misses end on ``SCE`` pins (``scan_en`` at the functional
period, which only the flow SDC times, since the sign-off modes hold
``scan_en`` constant). One resize raised the estimate to +0.393 ns, and 30
hold buffers took the fast corner to the 0.08 ns margin.

The round did not finish. Three faults were found and fixed in the script,
and the last one is open:

1. The first round unlocked every cell before legalizing the new buffers,
   so that moved cells left 49 non-orthogonal wires (``DRT-1010``). Cells now
   stay locked through ``detailed_placement``.
2. The incremental global route ran with the router's default layer
   capacities, since the routing stage's settings live in its hooks. The
   ECO now sources the same two hook scripts.
3. With those settings the incremental global route still ends with
   congestion (``GRT-0116`` at ``global_route -end_incremental``), so no
   ECO database was written. The cause and fix are given in the record of
   the second round.

The final layout was therefore built from the routed database without the
ECO's repairs.
