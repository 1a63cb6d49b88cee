Core clock tree
===============

The first full pass used the stock tree builder below a firm clock-control
cluster, with a 16x driver after each cluster output. Sign-off and the
project's scripts read on that layout (runs/signoff8.rst, RTL of commit
3d9ee40):

.. code-block:: text

   FIGURE clock_insertion_func_slow_ns 4.04   (extracted; 2.08 ns fast)
   clock skew 2.42 ns (sign-off figure)
   [INFO RSZ-0032] Inserted 3061 hold buffers.
   FAIL  clocks   slew/func/typ: 154.19 ps (at most 150), 4 of 13298 pins over

Cause
-----

The builder roots each gated branch at the centre of its sinks and treats the
fine gates as sinks, so a fine gate's own tree starts wherever global
placement left the gate, up to 800 um from its registers. Gated and ungated
branches are not balanced against each other, and the SRAM clock pins go on a
macro tree of their own. The bank capture registers behind their fine gates
came last, at 4.04 ns, while the arrivals of the six-channel tree spread from
1.59 to 3.25 ns, which hold repair then padded with 3,061 buffers in the data
paths. The platform's clock wire (2.49 ohm and 0.145 fF per um) is also about
four times the resistance of the Metal4 and Metal5 that the trunks can use.

Fix
---

``flow/scripts/pre_cts.tcl`` now builds the distribution from the floorplan,
finding every object by query (doc/spec.rst, Core clock tree). The pad drives
the cluster through two 16x levels. Each cluster output drives a trunk north
with a 16x repeater every 800 um, ribs east and west at the same pitch, and a
16x tap at the centre of each group of sinks of at most 300 um, fine gates
apart from registers and SRAM clock pins. Fine gates move to the centre of
their registers. The tree builder then builds only the leaf nets below the
taps and the fine gates (``clock_tree_synthesis -clk_nets``), with clusters of
8 within 60 um, which keeps each fine gate's first buffer within the fanout
limit (20 um left it driving 16 buffers over 300 um, 0.6 ns).
``flow/scripts/clock_balance.tcl`` then delays early taps with delay cells
ahead of the tap until each tap's latest sink is within 0.08 ns of the latest
tap, read at the slow corner with ``test_mode`` held at 1. Clock nets route on
Metal4 and Metal5, and the tree is built and balanced with the Metal4 wire
model. Trunk, rib and delay-cell nets take a double-width, double-spacing
rule at global route.

Each idea was judged on the placed database of the first pass (RTL of commit
3d9ee40) in a scratch flow, then on the flow's own tree stage.

.. list-table::
   :header-rows: 1

   * - Trial (placement parasitics, slow)
     - Tap arrivals before balance
     - After balance
     - Delay cells
   * - trunk every 500 um, ribs from the tap back to the trunk, platform wire
     - 1.03 to 3.72 ns
     - 3.53 to 3.72 ns
     - 1,174
   * - ribs shared per level and side, repeaters every 800 um, Metal4 wire
     - 1.14 to 3.45 ns
     - 3.28 to 3.47 ns
     - 1,137
   * - same, leaf clusters of 60 um
     - 1.14 to 3.45 ns
     - 3.25 to 3.44 ns
     - 1,101

The first trial's worst path showed where the time went: the pad at 0.70 ns
with 0.77 ns of slew into 49 cluster loads, stages of 0.25 to 0.42 ns where a
trunk repeater drove up to 23 ribs, and 0.77 ns below a fine gate whose first
buffer drove 16 leaf buffers. The pad buffer, the shared ribs and the larger
leaf clusters removed each of these.

Result at the tree stage
------------------------

The flow's own tree stage on the eight-channel placement (commit 073ace2 with
leaf clusters of 60 um) logged:

.. code-block:: text

   [INFO FLW-0941] Clock trunks: 429 taps, 162 repeaters
   [INFO FLW-0936] Inserted 446 clock split buffers
   [INFO FLW-0960] Tap arrivals before balance: 1.121 to 3.333 ns over 429 taps
   [INFO FLW-0961] Tap arrivals after balance: 3.076 to 3.285 ns, 1363 delay cells
   [INFO FLW-0937] Inserted 65 port input delay cells
   [INFO RSZ-0032] Inserted 755 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Designed tree, tree stage
   * - hold buffers at the tree stage
     - 3,061
     - 755
   * - port input delay cells
     - 76
     - 65
   * - tap arrivals, slow, Metal4 wire model
     - not built
     - 3.08 to 3.29 ns
   * - insertion, slow / typical / fast, platform clock wire
     - 3.58 / n.r. / n.r. (stock tree, first record)
     - 3.80 / 2.73 / 2.09 ns, spread 0.96 ns below the taps

The project's insertion script reads placement parasitics with the platform's
clock wire, which the trunks do not have once routed on Metal4 and Metal5, so
its tree-stage figures above are pessimistic. The extracted figures of the
sign-off run are the ones that count, and they are given in the sign-off run
record.

Global route
------------

With clock nets held to Metal4 and Metal5, global routing first left 16 cells
of overflow at the east stack's channel mouths after 30 iterations, dropped the
trunk rule from one net and iterated again without clearing it:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_core/u_packet_unit/u_command/net41213
   Metal4   ...   0 /  1 / 14
   Metal5   ...   1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

Clocks on Metal3 to Metal5 did not clear it either (stopped at the second
round). With 0.35 on Metal3 (was 0.45) and no reserve on Metal4 and Metal5
(was 0.05), the same tree routed without overflow at 19.95% usage and 10.16 m
of wire. The router's dropping of a rule under overflow is the first pass's
route to its GRT-0183 stop, so the clock rules are assigned after repair and
the capacities leave no overflow.

Not checked at this stage: clock slew at the typical corner, which the project
script reads on the final layout, and the tree's power, which the three-load
power script gives on the final netlist.

Clock tree clear of the SRAMs
-----------------------------

The second release run (runs/release2.rst) read a core clock insertion of
3.990 ns at the slow corner with maximum RC, extracted, against the
specification's 3.5 ns, and an arrival spread of 1.317 ns below the taps,
although the tree stage had balanced every tap to 3.08 to 3.29 ns on
placement parasitics. The project's insertion script listed 13,139 sinks:
all but 201 arrived between 2.67 and 3.45 ns, and the 201 over 3.5 ns were
four groups of 64 registers: bank 7's read capture, the read hub's response
registers, the write data registers and the BIST address.

Cause
^^^^^

The clock paths to those groups, read with the hand-off SPEF (func, slow):

.. code-block:: text

   10  0.326  0.073  0.410  2.232 ^ u_core/clktrunk41143/X (sg13g2_buf_16)
    2  0.022  0.060  0.627  2.859 ^ u_core/u_code_fetch/clktap41119/X (sg13g2_buf_16)
    1  0.019  0.133  0.229  3.088 ^ u_core/u_code_fetch/bank[7].u_bank/_450_/GCLK (sg13g2_slgcp_1)
    8  0.275  0.131  0.217  3.305 ^ clkbuf_0_u_core/u_code_fetch/bank[7].u_bank/_213_/X (sg13g2_buf_16)
    2  0.370  0.106  0.231  3.536 ^ clkbuf_3_3_0_u_core/u_code_fetch/bank[7].u_bank/_213_/X (sg13g2_buf_16)
    4  0.032  0.052  0.452  3.988 ^ clkbuf_4_7__f_u_core/u_code_fetch/bank[7].u_bank/_213_/X (sg13g2_buf_16)

A 16x buffer that drives 22 fF does not take 0.63 ns: the time is the wire
ahead of it. The rib repeater ``clktrunk41143`` stands at (2235, 2003) um in
the channel above bank 7 (1748 to 1940 um), and its loads ``clktap41119``
(2275, 1716), the read hub's delay cell (1939, 1675) and two BIST delay
cells stand below bank 7. The SRAMs block Metal1 to Metal4, so these upright
wires go round the macro. Bank 7's read capture registers lie mostly in the
channel above (y 1908 to 2010 um for three quarters of them) and the rest
below, and the fine gate went to their centre, which fell on the macro and
was legalized below it (2271, 1735): its leaf net then crossed the macro
too (0.370 pF for two loads). Placement parasitics measure a straight line,
so the balance saw none of this.

Fix
^^^

``flow/scripts/pre_cts.tcl`` (doc/spec.rst, Core clock tree):

* a fine gate whose registers lie on both sides of a macro gets a twin with
  the same inputs for the far side, and a tap group is split at a macro;
* a clock cell whose centre falls on a macro goes to the side that holds
  most of its sinks;
* a tap hangs from the next rib level on its own side where the upright wire
  to the nearest level would cross a macro;
* where a trunk or rib point has more loads than the fanout limit, the extra
  buffer takes only as many taps as bring the count within the limit, the
  continuations stay on the first level, and the taps beside the trunk hang
  from a buffer of their own.

The third point first moved 18 taps onto the bank gate's trunk base, which
then held nine loads: the split put the whole trunk behind a second level,
and the latest tap rose from 3.29 to 3.47 ns (the same with the
continuations merely listed last). Held to eight loads the base
drove 0.58 pF and the latest tap stood at 3.36 ns; with the trunk's own taps
behind a buffer of their own it came back to 3.29 ns.

``flow/scripts/clock_balance.tcl`` also delays a branch within a tap (a fine
gate or leaf buffer) whose latest sink is early against the tap's latest.

Tree stage, second release placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each variant was built by the flow's tree stage in a scratch build folder
that reused the second release run's synthesis, floorplan and placement
(four threads). Arrivals are at the slow corner with placement parasitics,
Metal4 clock wire and ``test_mode`` at 1, read on the stage's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second release run
     - Macro-aware taps only
     - Final (commit 4dc0662)
   * - taps, repeaters
     - 429, 162
     - 435, 164
     - 435, 185
   * - fine gate twins, taps on the other level
     - 0, 0
     - 1, 18
     - 1, 18
   * - tap arrivals before balance
     - 1.121 to 3.333 ns
     - 1.121 to 3.536 ns
     - 1.224 to 3.305 ns
   * - tap arrivals after balance
     - 2.804 to 3.286 ns
     - 2.980 to 3.467 ns
     - 2.796 to 3.293 ns
   * - delay cells at taps and branches
     - 1362
     - 1512
     - 1449 (19 at branches)
   * - register clock pins: 1st percentile, median, latest
     - 2.778, 3.117, 3.285 ns
     - not read
     - 2.821, 3.124, 3.297 ns
   * - hold buffers at the tree stage
     - 696
     - 627
     - 529

The branch balance added only 19 cells: at the tree stage the branches of a
tap are already within 0.08 ns of each other, so the early sinks that the
extracted layout shows come from the wires, not from leaf depth. The
extracted figures of the third release run are in its run record.

Spread balanced on extracted wires (ECO trial)
----------------------------------------------

The third release run (runs/release3.rst) left the ``core_clk`` sinks below
the taps spread over 0.711 ns at the slow corner (2.768 to 3.479 ns, hand-off
SPEF, func), against the skew budget of 0.5 ns (doc/spec.rst, Core clock
tree). The tap and branch balance reads placement parasitics; the ECO is the
first step that reads extracted wires, so a fourth attempt balances there.

Fix tried
^^^^^^^^^

``flow/scripts/clock_lift.tcl``: on the ECO's extraction, in the functional
mode at the slow corner, the clock tree above the sinks is walked from each
register and SRAM clock pin up through buffers and clock gates. From the
roots down, the first buffer or gate whose earliest sink lies more than
0.43 ns before the latest and whose latest sink has 0.20 ns of room under the
latest less 0.03 ns takes a 2x buffer at its input; passes repeat on the new
arrivals until no branch is early. Each pass reports the lift that the cells
of the pass before gave (0.02 to 0.20 ns, mostly 0.07 to 0.13 ns). With a
room of 0.13 ns, or with the floor read again after each pass, a trial on the
same database lifted channel 4's dump registers past the latest and the floor
followed it up; both are recorded here since the final form keeps the first
pass's floor and the wider room.

Trial
^^^^^

The ECO stage with the lift in every round ran on the third release run's
routed database (commit 4dc0662 up to routing, six threads, scratch build
folder, 2 h 27 min). Figures are the ECO's own (extracted, slow corner
unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - round 1
     - round 2
     - third release run's ECO, rounds 1 and 2
   * - lift cells (passes)
     - --
     - 122 (4)
     - 51 (3)
     - --
   * - spread below the taps, after the lift, new nets without wire
     - 0.653 ns
     - 0.421 ns
     - 0.430 ns
     - --
   * - spread below the taps, after the round's route
     - 0.653 ns
     - 0.499 ns
     - 0.891 ns
     - not measured (0.711 ns on the hand-off SPEF)
   * - setup WNS slow
     - -0.582 ns
     - -0.373 ns
     - -0.600 ns
     - -0.353, +0.091 ns
   * - hold WNS slow / fast
     - -0.042 / -0.181 ns
     - +0.135 / +0.035 ns
     - -0.461 / -0.398 ns
     - +0.224 / +0.045, +0.223 / +0.049 ns

Round 1 met its aim within 0.08 ns once routed. Round 2 lost it, not to its
51 cells: each round routes every clock net with a non-default rule afresh
(see the ECO's comment on open trunk nets), and in round 2 the rib net
``u_core/net41170`` (driver ``u_core/clktrunk41171``, loads 800 um west,
800 um east and 700 um north) came back at 0.530 pF against 0.355 pF before
and after round 1. Bank 7's read capture registers behind its east load then
read 3.93 ns:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
     6    0.658  0.097  0.408  6.839 v u_core/clktrunk41171/X (sg13g2_buf_16)
     5    0.036  0.077  0.930  7.769 v u_core/u_code_fetch/clktrunk41166/X (sg13g2_buf_16)

and their hold paths broke by up to 0.461 ns. The third release run's ECO
routed the same net twice without such a detour (0.354 and 0.355 pF).

Status: the lift stays in the flow as an option (``ECO_CLOCK_LIFT=1``),
off by default; the fourth release run did not use it. It needs the trunk
nets' routes held, or checked and routed again, between rounds before it
can be judged.

Fifth attempt: the lift on the sixth release route, one round
-------------------------------------------------------------

Since the ECO now routes every clock net with a non-default rule in each
round, the round-1 figures after routing already include the fresh trunk
routes. The lift (``ECO_CLOCK_LIFT=1``) was run once more, this time on the
sixth release run's routed database. The build was a clone of commit 7a60e8f
on a copy of that run's stage folders, with ``make eco THREADS=12``. It started
12:07 UTC and was stopped at 13:01 UTC in round 2. The figures are the ECO's
own, from its report ``eco.txt`` and log ``5_4_eco.log``, extracted at the
slow corner unless the row names another corner.

.. code-block:: text

   before  slow  setup wns  -0.018 tns   -0.038  hold wns   0.116 tns    0.000
   before  core_clk spread below the taps 0.682 ns (slow)
   [INFO FLW-0975] Clock lift pass 1: 13121 sinks, 2.728 to 3.410 ns (spread 0.682), floor 3.010: 55 delay cells
   [INFO FLW-0975] Clock lift pass 4: 13121 sinks, 2.980 to 3.482 ns (spread 0.502), floor 3.010: 0 delay cells
   round1  slow  setup wns  -0.173 tns   -0.173  hold wns   0.011 tns    0.000
   round1  fast  setup wns   3.127 tns    0.000  hold wns   0.028 tns    0.000
   round1  core_clk spread below the taps 0.631 ns (slow)
   [INFO FLW-0975] Clock lift pass 1: 13121 sinks, 2.971 to 3.602 ns (spread 0.631), floor 3.202: 280 delay cells

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - lift round 1, before its route
     - lift round 1, routed
     - sixth release run's ECO (no lift), round 1
   * - spread below the taps, slow
     - 0.682 ns
     - 0.502 ns
     - 0.631 ns
     - 0.717 ns
   * - latest sink, slow
     - 3.410 ns
     - 3.482 ns
     - 3.602 ns
     - 3.457 ns (project script, hand-off SPEF)
   * - setup WNS slow
     - -0.018 ns
     - --
     - -0.173 ns
     - +0.049 ns
   * - hold WNS fast
     - -0.167 ns
     - --
     - +0.028 ns
     - +0.018 ns

Once routed, the lift raised the latest sink to 3.602 ns, over the
specification's insertion limit of 3.5 ns. It lowered the spread by only
0.05 ns, and setup missed by 0.173 ns. Pass 4 shows the cause: once its
lifted branches carry no wire yet, they already reach 3.482 ns, past the
latest sink of 3.410 ns. Routing adds the new nets' wire on top, so a
lifted branch overshoots the latest and becomes the new latest. The worst
setup path of round 1 (channel 2's ``on`` register to its window's
``sec_chip_held``) is caught between an early launch tap and a capture
branch that the lift delayed. Round 2 began from a latest sink of 3.602 ns
and could not bring insertion back under the limit, so the run was stopped.
The lift stays off. A balance that lowers the spread without a fresh
ceiling would have to estimate the new nets' wire before routing, or take
delay out of the late branches instead of adding it to the early ones.

Where the spread comes from, and a sixth attempt at the tree stage
------------------------------------------------------------------

The project's clock insertion script was run on the seventh release run's
tree-stage database (``cts/cts.odb``), with placement parasitics and the
tree stage's Metal4 clock wire (``CLOCK_WIRE_LAYER=Metal4``, func, slow),
and its listing was compared sink by sink with the run's hand-off
extraction (runs/release7.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - tree stage, Metal4 wire estimate
     - hand-off extraction
   * - sinks below the taps, earliest to latest
     - 2.812 to 3.268 ns (spread 0.456 ns)
     - 2.762 to 3.374 ns (spread 0.611 ns)
   * - earliest sinks
     - bank 8's and bank 1's SRAM clock pins
     - bank 8's SRAM clock pins
   * - latest sinks
     - bank 2's read data registers
     - the packet unit's command write data (64 sinks, +0.15 to +0.17 ns
       from the tree stage), then bank 2's read data (+0.06 ns)

Per sink, routing moved the arrivals by -0.104 to +0.174 ns. Between the
1st and 99th percentiles the change was -0.093 to +0.102 ns, and the
median was -0.036 ns. So the design of the tree already takes 0.456 ns of
the 0.5 ns budget at the tree stage, and routing adds about 0.15 ns to it.
Most of the 0.456 ns is the lead of 0.30 ns that ``clock_balance.tcl``
gives the SRAM taps by design. The lead moves each SRAM clock pin, with the
bank registers on its tap, 0.3 ns ahead of the other taps, to ease the
read path and the macro's input hold. Its reason is in the comment above
``sram_lead``. The specification's skew budget (doc/spec.rst, Core clock
tree) counts every sink below a tap, including the SRAM clock pins. The
lead therefore uses 0.3 ns of that budget, which leaves 0.2 ns for the tap
tolerance (0.08 ns), the branches and the routed wires.

Sixth attempt, judged at the tree stage: the lead set to 0.15 ns. That
figure is chosen so that the tree-stage spread plus the seventh run's
widening of 0.155 ns comes near 0.5 ns. The trial was ``make cts
THREADS=4`` with ``CLOCK_SRAM_LEAD_NS=0.15``, in a clone of commit 5aa3dde
on a copy of the seventh run's build folder, so that only the tree stage
ran again. ``scripts/sram_paths.tcl`` reads the SRAM read path (worst setup
slack through any SRAM data output) and the SRAM input hold (worst hold
slack at any SRAM input) with the same parasitics:

.. code-block:: text

   [INFO FLW-0961] Tap arrivals after balance: 2.948 to 3.267 ns, 1346 delay cells
   [INFO RSZ-0032] Inserted 413 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, Metal4 wire estimate)
     - lead 0.30 ns (seventh release run)
     - lead 0.15 ns (trial)
   * - tap arrivals after balance
     - 2.795 to 3.268 ns, 1,357 delay cells
     - 2.948 to 3.267 ns, 1,346 delay cells
   * - spread below the taps, slow
     - 0.456 ns
     - 0.393 ns
   * - earliest sinks
     - SRAM clock pins, 2.812 ns
     - bank 6's grant and channel 0's window registers, 2.874 ns
   * - insertion, slow
     - 3.268 ns
     - 3.267 ns
   * - SRAM read path setup slack, slow
     - +0.859 ns
     - +0.706 ns
   * - SRAM input hold slack, fast / slow
     - +0.075 / +0.168 ns
     - +0.086 / +0.133 ns
   * - hold buffers at the tree stage
     - 420
     - 413

The smaller lead takes the SRAM pins out of the earliest sinks. It costs
the read path 0.153 ns, which keeps 0.706 ns of slack, and it does not
cost SRAM input hold at the fast corner. The tree-stage spread falls by
only 0.063 ns, though, since the next earliest sinks (channel 0's and
channel 7's window registers and bank 6's grant registers, below 2.95 ns,
some 400 sinks) sit in branches that are early within their taps. With
the seventh run's widening, 0.393 ns at the tree stage would come to about
0.55 ns once routed. The lead change alone is therefore unlikely to meet
the budget. It would need a tighter balance of those branches as well, or
a tree-stage target that allows for the routed widening. The trial was not
routed: a route and ECO take about 1 h 30 min on twelve threads. The lead
stays at 0.30 ns in the flow.

Global-route parasitics cannot judge the spread: the same script on the
seventh run's globally routed database (``route/grouted.odb``,
``PARASITICS=global_routing``, func, slow) read a spread of 0.629 ns (2.562
to 3.191 ns). That is near the extracted 0.611 ns, but for other sinks: the
earliest were banks 1 to 3's SRAM clock pins, which are 0.27 ns later once
extracted, and the latest the core reset synchronizer. Per sink, the change
from the tree stage to global route correlates at -0.22 with the change
from the tree stage to extraction. The spread can only be judged on a
detailed route with extraction, about 1 h 30 min a trial on twelve
threads, and the tree-stage trial above has not been routed.

Pointers for the next attempt, from the trial's tree-stage database:

- The early sinks are not scattered. They come as whole leaf trees: for
  example, all 34 sinks behind ``clksplit41017`` (channel 0's window) read
  2.879 to 2.892 ns, and each of the 5-sink leaf buffers below the window's
  fine gates lies within 0.03 ns.
- The tap balance (``clock_balance.tcl``) compares each tap's latest sink
  with the latest tap's, and aims at 0.08 ns, or 0.08 ns past the lead for
  SRAM taps. Yet the trial still reports tap arrivals of 2.948 to
  3.267 ns after balance (FLW-0961). So some taps end early by more than
  its tolerance. The balance has a limit of eight passes, and its smallest
  step is 0.17 ns (``sg13g2_buf_2``). Either may be the cause; neither has
  been checked.
- The within-tap balance targets each tap's own latest branch. A tap whose
  latest sink is on time but whose other branches are early by less than
  0.21 ns takes no cell, since the smallest step plus half the tolerance
  is 0.21 ns.

Seventh attempt: a deeper balance and a smaller lead
----------------------------------------------------

Three readings on the seventh release run's databases set the aim.

First, how well the tree stage predicts the extracted arrivals. The
project's clock insertion script was run on the run's tree-stage database
(``cts/cts.odb``, func, slow, placement parasitics) with the clock wire on
each routing layer in turn (``CLOCK_WIRE_LAYER``), and each sink's arrival
was compared with the run's hand-off extraction (13,121 sinks below the
taps):

.. list-table::
   :header-rows: 1

   * - Clock wire model at the tree stage
     - spread, tree stage
     - correlation with extraction
     - per-sink change to extraction, 1st to 99th percentile / full range
   * - Metal2
     - 1.082 ns
     - 0.557
     - (0.126 ns standard deviation)
   * - Metal3
     - 0.737 ns
     - 0.710
     - (0.072 ns standard deviation)
   * - Metal4 (the flow's model)
     - 0.456 ns
     - 0.861
     - 0.195 / 0.278 ns
   * - Metal5
     - 0.622 ns
     - 0.546
     - (0.078 ns standard deviation)
   * - Metal4 resistance x1.5, capacitance x1.12
     - 0.551 ns
     - 0.850
     - 0.173 / 0.227 ns

The flow's Metal4 model is the best of these, and scaling its resistance
does not close the gap. The largest change is a whole branch: the packet
unit's command registers (64 sinks) came 0.16 to 0.17 ns later once
extracted. Their tap hangs 575 um (Manhattan) from its trunk repeater,
behind a delay cell at the tap. At the tree stage that wire read 0.099 pF
and 0.017 ns, with 0.067 ns of slew at the delay cell; extracted at the
slow corner, with the double-width rule and an antenna diode, it read
0.184 pF and 0.074 ns, with 0.175 ns of slew. The extraction gives that
net 1,080 ohms in 18 segments, many of them vias at 20 ohms a cut (the
technology LEF's value for Via1 to Via4), which placement parasitics do
not count. Long tap wires therefore widen the spread once routed, and the
tree stage has to leave room for it.

Second, the SRAM read path once extracted. ``scripts/sram_paths.tcl`` on
the run's hand-off database and extraction read a worst read-path setup
slack of +0.802 ns at the slow corner (+0.859 ns at the tree stage), and a
worst SRAM input hold slack of +0.084 ns fast and +0.262 ns slow. Routing
took only 0.06 ns from the read path, so the lead of 0.30 ns was more than
the read path needed.

Third, where the tree-stage sinks sit. Of the 13,121 sinks, 271 were
within 0.05 ns of the latest, most (10,758) between 0.10 and 0.25 ns before
it, and 821 more than 0.30 ns before it, the SRAM pins among them.

Changes to ``flow/scripts/clock_balance.tcl``:

- Each tap's tree is walked from the tap down against the one target of the
  tap balance (the latest tap, less the tap's lead). A branch whose latest
  sink is early takes delay cells at its input; a branch on time is entered
  and its own branches are judged. Before, a branch was judged only against
  its own tap's latest sink, and only at the tap's loads.
- Registers that hang on a net that also drives leaf buffers are a buffer's
  delay ahead of their neighbours. Early ones get a 16x buffer of their
  own, in groups of at most eight within 100 um.
- A 16x buffer (0.13 ns into a 16x input) is the smallest step, and a place
  takes the largest cell that leaves it at least 0.02 ns before its target.
  Before, a place within 0.21 ns of its target took nothing.
- The SRAM taps' lead is 0.05 ns (was 0.30 ns).

Each trial was ``make cts THREADS=4`` in a clone of commit 6d6e597 with
the changed file, on a copy of the seventh run's build folder up to
placement, so that only the tree stage ran again. The last trial's file is
that of commit 096b7a5 but for comments, with its lead given by
``CLOCK_SRAM_LEAD_NS``. Figures are the project's scripts on each
``cts/cts.odb``, with placement parasitics and the Metal4 clock wire,
func mode:

.. list-table::
   :header-rows: 1

   * - Tree stage, slow
     - seventh run (lead 0.30)
     - walk, lead 0.30
     - walk, lead 0.15
     - walk, lead 0.05
     - walk and groups, lead 0.15
     - walk and groups, lead 0.05
   * - delay cells at taps / in branches
     - 1,357 / 31
     - 1,553 / 302
     - 1,546 / 302
     - 1,558 / 302
     - 1,546 / 426
     - 1,558 / 426
   * - spread below the taps
     - 0.456 ns
     - 0.465 ns
     - 0.319 ns
     - 0.308 ns
     - 0.319 ns
     - **0.195 ns**
   * - earliest sinks
     - SRAM pins, 2.812 ns
     - SRAM pins, 2.831 ns
     - SRAM pins, 2.978 ns
     - channel dump registers, 2.988 ns
     - SRAM pins, 2.978 ns
     - bank 3's SRAM BIST clock pin, 3.101 ns
   * - insertion (latest sink)
     - 3.268 ns
     - 3.296 ns
     - 3.296 ns
     - 3.296 ns
     - 3.296 ns
     - 3.296 ns
   * - SRAM read setup slack
     - +0.859 ns
     - +0.848 ns
     - +0.796 ns
     - +0.643 ns
     - +0.796 ns
     - +0.643 ns
   * - SRAM input hold slack, fast / slow
     - +0.075 / +0.168 ns
     - +0.087 / +0.159 ns
     - +0.091 / +0.139 ns
     - +0.072 / +0.077 ns
     - +0.091 / +0.139 ns
     - +0.072 / +0.077 ns
   * - hold buffers at the tree stage
     - 420
     - 279
     - 296
     - 304
     - 283
     - 290

With the walk, the SRAM pins come a leaf level (about 0.14 ns) before the
registers on their own taps, so the lead at the pins is the tap lead plus
that level. With a lead of 0.05 ns the earliest were registers on nets
that otherwise drive leaf buffers (channel 4's dump registers, on a net
two buffers below their fine gate), and with the groups the earliest is an
SRAM pin again, 0.195 ns before the latest. The latest sink is now the host transmit FIFO's last entry
(3.296 ns, 0.029 ns past the latest tap's 3.267 ns); why it passes the tap
target has not been looked into. At the tree stage the flow's own setup
after repair was -0.106 ns on ``u_clock_reset/chan_reg_enable[0]``'s scan
input, a shift path timed at the functional period in the flow's
constraints, against +0.001 ns in the seventh run; the ECO repairs on
sign-off's modes.

The walk with groups and a lead of 0.05 ns is the flow's balance from
commit 096b7a5. If routing moves each sink as it did in the seventh run
(1st to 99th percentile range 0.195 ns, full range 0.278 ns), 0.195 ns at
the tree stage would come to between about 0.39 and 0.47 ns once routed.
That is an estimate from the earlier run's changes, not a measurement.

The eighth release run (runs/release8.rst) built this tree from a clean
checkout of commit 096b7a5, and its tree stage printed the same lines as
the last trial. The spread at each later stage, against the seventh run:

.. list-table::
   :header-rows: 1

   * - Spread below the taps, func, slow
     - seventh release run
     - eighth release run
   * - tree stage, placement parasitics, Metal4 clock wire
     - 0.456 ns
     - 0.195 ns
   * - global route, global-route parasitics
     - 0.629 ns
     - 0.398 ns
   * - routed, the ECO's extraction before its round
     - 0.613 ns
     - 0.361 ns
   * - after the ECO (the ECO's own figure)
     - 0.611 ns
     - 0.381 ns
   * - hand-off extraction, clock insertion script
     - 0.611 ns slow, 0.445 typical, 0.338 fast
     - **0.381 ns slow, 0.317 typical, 0.238 fast**

Routing widened the spread by 0.186 ns from the tree stage, against
0.155 ns in the seventh run, and the hand-off figure lies just under the
estimate of 0.39 to 0.47 ns given above. The latest sink
is again the packet unit's command write data (3.381 ns, the script's
insertion figure), so the long tap wire named above still sets the top.
The skew budget of 0.5 ns is met at every corner in every mode, and the
clock insertion script passes.
