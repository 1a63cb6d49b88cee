Eight channels and the shared clock load
========================================

The first full pass was built at six channels, where four channels are two
thirds of the engines, so the four-channel power target (within 60% of full
load) was out of reach before any shared power was counted. The count was
raised to eight, and the power of the shared logic was measured and cut
before the outline was fixed.

Where the power went at six channels
------------------------------------

``report_power -instances`` was run on the six-channel clock-tree netlist
(commit 01eaa81, slow corner, no parasitics) with the three workload windows
of the power script, and the instances were grouped by hierarchy and by the
clock net that each tree buffer drives. Figures are standard-cell power in mW.

.. code-block:: text

   group                           full   four   idle
   clock tree, engine branches    12.05   8.23   0.02
   clock tree, bank group          7.05   7.05   0.00
   clock tree, free-running        1.60   1.56   1.49
   read crossbar registers         1.57   1.57   0.00
   bank registers (x9)             3.03   3.05   0.03
   one engine's logic              1.55   1.55   0.03

The bank group's tree and registers took about 11.6 mW in the four-channel
load, as much as three engines. Its capture, crossbar and write registers,
and the macro input, grant and owner registers of every bank, were loaded in
every cycle while any engine ran, although a bank is read once in many
cycles. At eight channels with that shared load the four-channel share would
have been about 69%.

Fix
---

The registers of the bank group now load only when they move a word
(commits 09d054f and the macro-input change after it), so synthesis puts
each group behind a clock gate of its own. No load enable adds a mux to the
read path, since the gate takes the enable.

Results
-------

The power script was run on clock-tree netlists at the slow corner without
parasitics. The first two were built without timing repair, the last one by
the clock-tree stage of the flow, hold buffers included.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Full load
     - Four channels
     - Idle
   * - 6 channels, commit 01eaa81
     - 38.68 mW
     - 31.33 mW (81.0%)
     - 2.88 mW (7.4%)
   * - 8 channels, bank word registers gated (09d054f)
     - 39.82 mW
     - 23.88 mW (60.0%)
     - 2.64 mW (6.6%)
   * - 8 channels, every bank register gated (3d9ee40), tree with repair
     - 36.93 mW
     - 20.70 mW (56.1%)
     - 2.80 mW (7.6%)

At 09d054f the engine branches of the tree took 17.73 mW at full load and
8.94 mW with four channels, and the bank group's tree 2.82 mW in both. The
shared load was still about 7.9 mW, which left the four-channel share on the
limit, so the macro input, grant and owner registers were gated as well.

With every bank register gated the four-channel share fell to 56.1%, which
leaves 3.9 points for the wire load that extraction adds. The routed figure
with parasitics is taken on the hand-off netlist by ``make power-loads``.
