Final GDS and first DRC and LVS
===============================

The final GDS was built from ``final.odb``, which was written by hand from
the routed six-channel database (no ECO), and from the ``6_final.gds`` that
ORFS streamed from it. ``make final`` now runs three steps on that stream:

.. code-block:: text

   klayout -n sg13g2 -zz -r sealring.py -rd width=2895 -rd height=2895 ...   seal ring
   klayout -n sg13g2 -zz -r flow/scripts/fill.py -rd threads=4 ...            Activ, GatPoly, Metal1-5
   klayout -n sg13g2 -zz -r filler.py -rd no_activ -rd no_metal ...           kit's TopMetal fill

The recipe took 4 min 35 s on four threads (seal ring about 2 min, own fill
about 2.5 min at 1.8 GB, TopMetal fill 13 s). The old recipe wrote its
last file as ``final.gds.new``, from which KLayout cannot take a format, so
``make final`` could never have ended:

.. code-block:: text

   ERROR: RuntimeError: Cannot determine format from filename in Layout.write
     /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py:55

Every file of the recipe now ends in ``.gds``.

Fill
----

The kit's metal step (``filler.py -rd no_activ``) did end this time, in
4 min 19 s on one thread at 4.7 GB. It keeps 1.5 to 2 um from every wire,
so the routed core stayed under the window minimum of 25% (MFil.h) on
Metal2 to Metal5, and Metal2 under the global 35% (Mn.j). The project's
Activ and GatPoly fill had two faults. Its GatPoly bars started on the left
edge of the Activ squares, so 42,238 of 43,941 bars overlapped a square
with no end cap on one side (GFil.j), and GatPoly reached only 14.47% of
the die (GFil.g, 15%).

``fill.py`` now draws both. Each 10 x 5 um unit holds two 3.4 um Activ
squares, each crossed by a 4.2 x 2.4 um GatPoly bar with 0.4 um end caps,
outside every cell outline and 1.5 um from the seal ring. Metal1 to Metal5
are filled in 250 um tiles on four threads, 0.42 um from the layer's own
metal and from each other, with 3, 2 and 1 um shapes in turn, none in the
pad cells. Metal4 and Metal5 space the 3 um squares by 1.5 um to stay
under the 60% global maximum (Mn.k). A first version passed the pieces
with no room for a 3 um square to ``fill_region`` as remaining polygons and
dropped them, which left the logic rows without Metal1 fill (24.0% in two
windows). The last line of each layer in ``fill.log``:

.. code-block:: text

   front-end fill: 20983 units over 1.351 mm2, Activ 0.485 mm2, GatPoly 0.423 mm2
   Metal1 fill: 116725 of 3x3 + 158470 of 2x2 + 25276 of 1x2.4 + 8836 of 2.4x1 + 1580 of 1x1 um, 1.768 mm2
   Metal2 fill: 144322 of 3x3 + 57167 of 2x2 + 69325 of 1x2.4 + 20931 of 2.4x1 + 49269 of 1x1 um, 1.793 mm2
   Metal5 fill: 108476 of 3x3 + 164961 of 2x2 + 29521 of 1x2.4 + 135234 of 2.4x1 + 27940 of 1x1 um, 2.059 mm2

The densities below were measured over the die (2895 um square) and over
800 um windows at a 400 um step, as the kit's density deck places them.
"Before" is the project's old Activ and GatPoly fill with the kit's metal
step, "after" the new recipe.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (global, window)
     - Global before
     - Global after
     - Lowest window before
     - Lowest window after
     - Highest window after
   * - Activ
     - 35-55%, 25-65%
     - 36.89%
     - 36.52%
     - 28.38%
     - 28.35%
     - 43.36%
   * - GatPoly
     - 15% minimum
     - 14.47%
     - 15.85%
     - 7.87%
     - 9.39%
     - 21.00%
   * - Metal1
     - 35-60%, 25-75%
     - 40.68%
     - 49.93%
     - 23.35%
     - 42.61%
     - 58.10%
   * - Metal2
     - 35-60%, 25-75%
     - 33.39%
     - 38.95%
     - 12.64%
     - 31.42%
     - 47.16%
   * - Metal3
     - 35-60%, 25-75%
     - 40.61%
     - 53.87%
     - 15.25%
     - 31.57%
     - 69.80%
   * - Metal4
     - 35-60%, 25-75%
     - 41.33%
     - 53.33%
     - 11.19%
     - 37.07%
     - 65.65%
   * - Metal5
     - 35-60%, 25-75%
     - 41.68%
     - 55.82%
     - 14.51%
     - 40.35%
     - 68.20%
   * - TopMetal1
     - 25-70%
     - 48.94%
     - 48.94%
     - 37.72%
     - 37.72%
     - 60.27%
   * - TopMetal2
     - 25-70%
     - 41.51%
     - 41.51%
     - 30.29%
     - 30.29%
     - 53.16%

DRC and LVS
-----------

``signoff run signoff/sundowner.toml --only drc,lvs --out build/so-final``
ran on the GDS of the recipe before the seal-ring keep-out of the front-end
fill was added. The kit's extra rules were left out, as a release leaves
them out above 10,000 cells (``[decks] extra_rules = false``). The drc
check took 31 minutes (1877 s), of which the density deck took 21.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1877 s
           fail rule/GFil.d: 1113 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly,
                Cont, pSD, nSD:block, SalBlock is 1.1 um' at (36.60, 1438.60) in sundowner, ...
           fail rule/TM2.bR: 4 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at
                (1774.16, 1775.84) in sundowner, (1721.72, 2226.84) in sundowner, ...
           note: not counted: 999 markers inside black boxes, where a bond pad meets its
                 I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The density deck found nothing, and gave the global figures of the table
above to the hundredth. The well rules found nothing.

Every GFil.d marker lies 36.4 to 36.9 um from the die edge. The seal ring's
inner Activ and pSD ring ends exactly on the edge of its hole, which the
fill took as its area, so the GatPoly bars of the first row stood 0.2 um
from it. The front-end fill now keeps 1.5 um from that edge, which costs
836 units (GatPoly 15.65%, Activ 36.28% of the die). The drc check was not
run again on the new GDS: a run of the kit's deck with only its Activ and
GatPoly filler tables stopped on the deck's own layer setup, so the fix is
unverified by the deck.

The DRC counts by rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - First run
     - After the fill fix
     - Cause
   * - GFil.d
     - 1113
     - not run
     - GatPoly fill against the seal ring
   * - TM2.bR
     - 4
     - 4 (until rerouted)
     - signal wires beside TopMetal2 straps
   * - density rules
     - 0
     - 0
     -
   * - Pad.fR (not counted)
     - 999
     - 999
     - the kit's bond pad on its I/O cell

LVS passed every item in 54 minutes (3263 s for the whole run, drc and lvs
side by side):

.. code-block:: text

   PASS  lvs          23 of 23 items passed, 3263 s

TopMetal2
---------

The four TM2.bR markers are the ones that ``scripts/tm2_spacing.py``
reports: signal wires 2.32 to 4.32 um beside the 8 um TopMetal2 straps
and rings over more than 50 um. The router knows only the 2 um spacing of
the layer. ``tm2_keep_out.tcl`` now puts a TopMetal2 obstruction, grown by
5 um, over each of the 316 supply lines wider than 5 um before global
routing (in the ECO too) and removes them after detailed routing. On this
database it added and removed the 316 obstructions; the design was not
routed again here, so the fix is first seen on the next routing run.

Pad ring
--------

No supply pad abuts another pad: the 64 pads stand between IO fillers on
every side. ``pad_abutment.tcl`` now stops the floorplan when a supply pad
touches any pad other than a filler. It passed on this database and failed
(FLW-0962) after ``u_pad_vdd_west_0`` was moved onto ``u_pad_iovss_west_0``.

Not run
-------

The kit's extra rules, antenna deck, and a reroute with the TopMetal2
keep-outs were not run. The ECO database does not exist (the ECO stage
still stops at its incremental global route), so the GDS carries none of
its repairs.
