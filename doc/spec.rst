=============================
Sundowner-CORR specification
=============================

.. sectnum::

Design
======

Sundowner-CORR is an eight-channel Galileo E1 and GPS L1C correlator in IHP
SG13G2, built as one flat level (``sundowner``) that holds the pad ring, the
core logic (``sundowner_core``) and nine 512x64 SRAMs. The core runs at
115 MHz.

Samples enter on the west side on the front end's clock and cross into the
core through an asynchronous FIFO. A broadcast register hands each sample to
every channel engine. Each engine wipes off the carrier, builds early, prompt
and late pilot replicas and a prompt data replica from code words, and
accumulates four complex sums over one code period. The engines fetch their
code words through a per-bank arbiter and a read crossbar from eight primary
banks and one secondary bank, which sit in two stacks in the north half of the
core. At each code epoch an engine copies its sums into a dump buffer, and the
packet unit turns the buffer into a measurement packet for the host port on
the east side. The same packet unit decodes the host's register writes, code
loads and self-test requests. A memory BIST controller tests all nine banks
through their own BIST ports. A clock and reset cluster at the south edge,
next to the core clock pad, holds the test clock multiplexers, the reset
synchronizers and the root clock gates.

The core module has a ``CHANNELS`` parameter, set to 8, the smallest count at
which the four-channel power target can be met (section 10). Everything seen
at the pins, the
bit-exact channel arithmetic included, is defined in the Sundowner-CORR
interface specification.

Units
=====

Unit list
---------

The core is built from the units below. The cell counts are those of the
synthesized netlist at 8 channels, the buffers that ABC adds included (run
record of the eight-channel build).

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 36 14

   * - Unit
     - Module
     - Clock
     - Function
     - Cells
   * - channel engine (x8)
     - ``channel``
     - core, own root gates
     - carrier and code NCOs, BOC(1,1) replicas, four correlators, register
       sets, dump buffer
     - 8 x 4,606
   * - code fetch
     - ``code_fetch``
     - core, bank-group gate
     - request routing, a round-robin arbiter per bank, bank pipeline, 9-to-8
       read crossbar
     - 12,839
   * - code bank (x9)
     - ``code_bank``
     - core, bank-group gate
     - ``sram_512x64`` wrapper, address and read capture registers
     - in code fetch
   * - memory BIST
     - ``mbist``
     - core, bank-group gate
     - March C- through the macros' BIST ports, result per bank
     - 1,211
   * - packet unit
     - ``packet_unit``
     - core, own root gate
     - decoder, register writes, code-load writer, packet builder
     - 8,068
   * - host port
     - ``host_port``
     - host and core
     - receive symbol FIFO, transmit byte FIFO, nibble serializer
     - 880
   * - sample port
     - ``sample_port``
     - sample and core
     - capture registers, sample FIFO, broadcast register, sample counter
     - 422
   * - clock and reset
     - ``clock_reset``
     - all
     - clock multiplexers, reset synchronizers, root gates and their enable
       flops
     - 49

SRAMs, clock gates, clock multiplexers and synchronizers appear only inside
the wrappers ``sram_512x64``, ``clock_gate`` (``sg13g2_slgcp_1``),
``clock_mux`` (``sg13g2_mux2``) and ``sync_ff``.

Sample path
-----------

Samples are captured on ``smp_clk`` at the west pads and written into an
8-entry FIFO with Gray-coded pointers. The core side pops a sample in every
cycle in which one is waiting, so the FIFO never fills at 40.92 Msps, and the
broadcast register loads it only while at least one channel is on. The 32-bit
sample counter advances with every broadcast sample and is reset by the core
reset alone.

Channel engine
--------------

An engine advances its NCOs once per accepted sample and accepts up to one
sample per core cycle. The carrier NCO has a 32-bit phase and a signed 32-bit
frequency, and the code NCO has a 14-bit chip index, a 32-bit fraction and a
30-bit rate. The rate stays below 0.25 chip per sample, so 32 chips of code
always span at least 128 samples, and therefore at least 128 core cycles.

The engine keeps a window of code words from which the early, prompt and late
replicas read without waiting. The last word of a code holds L mod 32 chips
(22 for L1C, 28 for E1 and as few as one for a test code), and the engine
fetches far enough ahead that at least 32 chips of look-ahead remain at every
point of the code, the wrap included. It fetches each secondary code word at
least one primary period before it is needed and keeps at most one request in
flight, so that two of its words never meet in its crossbar lane.

The wiped-off sample has a magnitude of at most 9, because every row of the
carrier table has ``|cos| + |sin|`` = 3. The 24-bit accumulators therefore
hold (2^23 - 1) / 9 = 932,067 samples without overflow, which is 2.3 times a
10 ms L1C period at 40.92 Msps (409,200 samples). The capacity run, at one
sample per core cycle, uses short codes for that reason.

Each engine holds an active and a staged register set with the write rules of
the interface specification. The registers sit behind their own register
gate, apart from the datapath gate, so that a channel that is off can still be
written. The packet unit decides every refusal from the engine's ``on`` and
``commit_pending`` outputs and the code-valid state, and the engine applies
every write that reaches it.

Code memory and fetch
---------------------

Banks 0 to 7 hold 12 slots of 320 words, interleaved so that consecutive words
of one code lie in consecutive banks, up to address 479. Bank 8 holds the
secondary codes, 32 words per slot up to address 383. ``A_BM`` and
``A_BIST_BM`` are tied to all ones and ``A_DLY`` to 1, as the SRAM macro's
datasheet recommends.

A read returns in exactly six cycles without contention. The stages are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Location
   * - 0
     - engine request (valid, bank, address)
     - engine
   * - 1
     - bank arbiter grant, SRAM address, ``A_MEN`` and ``A_REN``
     - pin channel, at the SRAM's control pins
   * - 2
     - SRAM clock edge, data out 6.53 ns later at the slow corner
     - SRAM
   * - 3
     - read capture register with the owner tag
     - pin channel, at the SRAM's data pins
   * - 4
     - crossbar register, an AND-OR select per engine
     - read hub at the foot of the spine
   * - 5
     - engine input register
     - engine
   * - 6
     - word enters the engine's code window
     - engine

The bank registers load only around an access, so that each group sits
behind a fine gate of its own. The macro input registers load when the
arbiter has a winner, once more to clear ``A_MEN`` after the access, and in
every cycle of the core reset hold. The grant and owner registers load while
they or the stage before them hold a set bit, so the cycle after the last
access clears them. The read capture register loads after a read or a BIST
read, and each crossbar lane only with a word for its engine. Owner tags and
valid bits therefore fall one cycle after the word has passed, and a held
data word is never taken again. The enables come from the requests and the
stage registers, never from a register late in another branch, and each fine
gate is placed beside its registers.

Each bank has a round-robin arbiter over the engines and the code-load writer.
With every requester on one bank a request waits at most ``CHANNELS`` cycles,
so a read returns within 14 cycles at 8 channels and 16 at 10. A primary and a
secondary fetch then take at most 32 cycles together at 10 channels, a quarter
of the 128 cycles that 32 chips of look-ahead last at the highest code rate.
The grant returns to the engine one cycle after the arbiter registers it,
while the request is still asserted, so the arbiter must not grant a requester
in the cycle after granting it. ``A_MEN`` is asserted only for a granted read,
a code write or a BIST access, and nothing is granted while BIST runs.

Packet unit and host port
-------------------------

The receive FIFO carries 2-bit symbols, and the decoder hunts for the SYNC
byte at each of the four symbol offsets. It checks every packet's CRC before
executing any part of it. A CODE packet's words, up to four of them, are held
until the CRC has passed and then written through the bank arbiters, and the
next packet is executed only when the last word has been granted. After a
discard the decoder hunts again from the symbol after the discarded packet's
SYNC byte, so it must keep the bytes of the packet in progress, up to 39 of
them, in a ring of 256 symbols.

``host_rx_ready`` is registered in the host domain from the receive FIFO's
free space and is low while fewer than 22 of the 32 entries are free. When it
falls, the FIFO must still take the symbol in the input register, the symbol
taken on the edge that drops ready, the two symbols that the host launches
before it samples ready low (ready reaches the host through the output pad,
about 4.5 ns, and its next symbol leaves on the following edge) and the 16 of
its allowance, which makes 20, and two entries are kept spare.

The builder reads a full dump buffer byte by byte into the transmit FIFO and
releases it after the last byte. Status packets go first at packet
boundaries, and measurement packets of full buffers are taken round-robin by
channel number. The host domain serializes each byte into two nibbles, and
``host_tx_clk`` is the host clock, forwarded through the same pad type as the
data.

Memory BIST and SRAM wrapper
----------------------------

The BIST controller runs March C- (10 operations per address, 5,120 accesses)
on all nine banks in parallel through the ``A_BIST_*`` ports, and reports a
pass or fail bit per bank. A BIST packet reaches the core at least 20
symbols (46 core cycles) after the write that stopped the last channel, so the
fetch pipeline is always empty when BIST starts. The controller keeps every
enable low for one cycle on each side of a change of
``A_BIST_EN``, as the SRAM macro's datasheet requires (Operation Tables).
``A_CLK`` and ``A_BIST_CLK`` share one net.

While ``test_mode`` is 1, the wrapper holds ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` low, so that scan shift and capture never access a macro, and
the read capture register takes a bypass from the wrapper's inputs, so that
capture sees no unknown macro output. The registers that drive macro inputs
have no asynchronous reset, so that a reset never moves a macro input inside
its setup and hold window. They are cleared by clocking during core reset
(section 4).

Clocks
======

Clock domains
-------------

Three mutually asynchronous clocks enter the chip, and the forwarded clock
leaves it. They are listed below with what they clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Pad side
     - Period
     - Contents
   * - ``core_clk``
     - south
     - 8.695 ns
     - everything but the two port domains
   * - ``smp_clk``
     - west
     - 24.437 ns
     - sample capture registers and the FIFO write side
   * - ``host_clk``
     - east
     - 20.0 ns
     - receive FIFO write side, transmit FIFO read side and serializer
   * - ``host_tx_clk``
     - east, output
     - 20.0 ns
     - generated clock on the output port, a copy of ``host_clk``

Every crossing between clocks is a Gray-pointer FIFO or a two-flop
synchronizer, and its paths are bounded by a maximum delay of one core period
(8.695 ns). While ``test_mode`` is 1, a clock multiplexer on each port domain
selects ``core_clk``, so that every flop is scanned from the core clock pad.

Root clock gates
----------------

The idle target needs the clock stopped at the root of every engine and of
the bank group. The cluster next to the clock root therefore holds, per
engine, a datapath gate and a register gate, and one gate each for the bank
group and the packet unit, 18 gates at 8 channels. Each gate's enable comes
straight from a flop beside it, with no logic after that flop. The flop's
input is one OR of wake bits, each of which is a flop on the ungated root
clock, so that a stopped unit can always be woken. The wake sources are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Open while
   * - engine datapath
     - the channel is on, its dump buffer is full, or its fetch is in flight
   * - engine registers
     - a write to that channel is pending in the packet unit
   * - bank group
     - any channel is on, a code write is pending, BIST is starting or
       running, a read is in the fetch pipeline, or the core reset hold is
       active
   * - packet unit
     - the receive FIFO is not empty, any dump buffer is full, a status packet
       is pending, or the unit is busy

A gate passes its first edge two cycles after its wake bit rises, one cycle
for the enable flop and one for the gate's latch. A unit that sends a
one-cycle command into a gated unit therefore raises the wake bit at least one
cycle before the command and holds it through the command cycle. For a
register write, the packet unit raises the wake bit at edge E0, drives the
write strobe with stable address and data from E1 to E2, and drops the wake
bit at E2, and the register block writes at E2.

Fine gates
----------

Fine gates below the root gates serve registers with enables. Every gate,
root or fine, is an ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``, so that
every flop shifts in scan mode. Yosys's clock-gating pass can only tie the
test pin low and maps to ``sg13g2_lgcp_1``, so fine gates are either written
through the ``clock_gate`` wrapper or inserted by the synthesis script with
``SCE`` reconnected. The CI scan check fails on any gate whose ``SCE`` is not
on ``scan_en``.

Core clock tree
---------------

The ``core_clk`` pad drives the clock-control cluster on the core's south
edge through one 16x buffer and a second level of 16x buffers, each within the
Liberty fanout limit of 8. Each root gate and each test multiplexer drives a
16x buffer beside it, and that buffer starts a trunk that runs north from the
cluster with a repeater every 800 um. At each repeater a rib runs east and
west with repeaters at the same pitch. The sinks of each root are split by
location into tap groups no larger than 300 um (width plus height), with fine
gates apart from register and SRAM clock pins, and each group is driven by a
16x tap buffer at its centre that hangs from the nearest rib repeater. Each
fine gate is placed at the centre of its own registers, and each SRAM's
``A_CLK`` joins the tap of the register group around it.

No clock cell or clock wire crosses an SRAM, since the macros block Metal1 to
Metal4 and a wire that crosses one goes round it, a detour that placement
parasitics do not see. A fine gate whose registers lie on both sides of a
macro gets a twin, an ``sg13g2_slgcp_1`` with the same inputs, for the far
side; a tap group is split at a macro; a clock cell whose centre falls on a
macro moves to the side that holds most of its sinks; and a tap hangs from
the next rib level on its own side where the upright wire to the nearest
level would cross a macro. Where a trunk or rib point has more loads than the
fanout limit, the extra buffer takes only as many taps as bring the count
within the limit, and the trunk's and ribs' continuations stay on the first
level; the taps beside the trunk hang from a buffer of their own. The tree builder
builds only the leaf nets below the taps and the fine gates, with clusters of
at most 8 sinks within 60 um. Early taps are then delayed with delay cells
ahead of the tap, until no tap's latest sink is early against the latest tap
by more than the smallest step (0.13 ns) and a margin of 0.02 ns; the SRAM
taps aim at 0.05 ns ahead of the rest. Each tap's tree is then walked from
the tap down against the same target: a branch (fine gate or leaf buffer)
whose latest sink is early takes delay cells at its input, a branch on time
is entered and its own branches are judged, and early registers on a net
that also drives leaf buffers get a 16x buffer of their own, in groups of at
most eight. SRAM clock pins keep their lead. The trunks, ribs and delay-cell
nets take a routing rule of double width and spacing, and every clock net
routes on Metal4 and Metal5.

The insertion budget below holds at the slow corner to the farthest sink, bank
0's capture registers and clock pin, about 3.4 mm of trunk and rib from the
cluster. The trunk's share assumes a Metal4 wire (0.63 ohm and 0.17 fF per um)
and a 16x repeater every 800 um.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Segment
     - Budget
     - Basis
   * - pad, pin to core side
     - 0.50 ns
     - ``sg13g2_IOPadIn`` into one 16x buffer
   * - cluster distribution
     - 0.35 ns
     - two 16x levels for about 50 cluster loads
   * - root gate or test multiplexer, with its driver
     - 0.45 ns
     - one ``sg13g2_slgcp_1`` or ``sg13g2_mux2_2`` into a 16x buffer
   * - trunk and rib
     - 1.00 ns
     - 3.4 mm at 0.27 ns per mm
   * - tap
     - 0.15 ns
     - 16x buffer into up to 300 um of leaf wire
   * - fine gate
     - 0.40 ns
     - the tap's leaf buffer and the gate
   * - leaf
     - 0.45 ns
     - two buffer levels below the gate
   * - total
     - 3.30 ns
     - against the specification's 3.5 ns, leaving 0.2 ns for routing and
       the ECO

The skew budget is 0.5 ns at the slow corner across every ``core_clk`` sink
below a tap. The SRAM read path leaves 1.33 ns between the SRAM clock pin and
its capture flops (see the timing budgets), and a capture flop within 300 um
of its data pin uses about 0.3 ns of it, so 0.5 ns of skew keeps 0.5 ns of
margin. At the fast corner the spread scales to about 0.25 ns. A register
pair without logic between them (a scan shift path) tolerates only its
clock-to-output less the hold time and 0.05 ns of uncertainty, about 0.1 ns
at the fast corner, so pairs on taps of different arrival get hold buffers,
and taps and the branches below them are balanced to within 0.15 ns (the
smallest delay step and its margin) to keep their number small. The root gates'
enable flops sit in the cluster and hang on the trunk ahead of the taps (see
the root gate enable budget), outside the skew budget. In the scan modes
every scan flop is a port register, held to 1.2 ns from the mean arrival, so
the tree stage gives each trunk net of such flops a driver and delay cells
ahead of their clock pins, in steps of about 0.65 ns aimed at 0.5 ns before
the mean arrival at the slow corner (three delay cells on each of three nets,
which bring them from 0.8 ns to about 2.4 ns against a mean of 3.2 ns).

Resets
======

Each domain has its own reset pin. A pin asserts its own domain's flops
asynchronously, and its release passes through a two-flop synchronizer in
every domain that it clears. A crossing between two domains has a link reset,
the AND of both pins, synchronized into the sample or host side, so that both
sides of each FIFO are reset while either pin is low.

The core takes ``smp_rst_n`` and ``host_rst_n`` through a two-flop
synchronizer on assertion too (``smp_open`` and ``link_open``, cleared by the
core reset alone), and every core register of the sample and link paths is
cleared by the core reset asynchronously and by its flag synchronously. An
asynchronous clear there would reach registers that only the core reset
clears, such as the sample counter, the engines and the command unit, at no
defined point of their clock, so that some of them would take a sample or a
command and others not. The core-side FIFO pointers are cleared by the flags,
and the sample broadcast, ``rx_valid`` and ``tx_ready`` are held low while a
flag is low, because the far side of each FIFO is cleared at once by its pin
and the pointer seen through the synchronizer can mix old and new bits in the
cycles before the flag falls. The LINK_RESET reason wakes the packet unit's
gated clock, which then delivers the clears. The flag falls on the second or
third ``core_clk`` edge after the pin, the ungated registers clear on the
next edge, and the packet unit's registers at most two edges later, so the
core has cleared its part within six ``core_clk`` cycles (52.2 ns).

``test_mode`` bypasses the synchronizers. The effect of each pin on the ports
and on the host's view is given in the interface specification, section
Resets.

During core reset, and for 8 core cycles after its release, the bank-group
gate is held open with every macro enable low and no grant, so that the macro
input registers, which have no asynchronous reset, are loaded with known
values before the first access. Without this hold they could power up with
``A_BIST_EN`` and ``A_BIST_MEN`` high behind a shut gate, and the first code
write would open the gate into an unrequested access.

The minimum reset length is derived as follows. While a pin is low, the
slowest domain that it reaches must see four rising edges, one for the unknown
phase of the pin against that clock and three for the clears that need a clock
(in the core, the bank-group enable flop, its gate and the macro input
registers, and in the port domains the stages cleared by clocking). Two more
edges cover the synchronizer depth, so that each synchronizer of the pin has
been held through two edges of its clock before the release starts.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Pin
     - Slowest clock reached
     - Six periods
     - Margin to 200 ns
   * - ``core_rst_n``
     - ``smp_clk``, 24.437 ns
     - 146.6 ns
     - 53.4 ns
   * - ``smp_rst_n``
     - ``smp_clk``, 24.437 ns
     - 146.6 ns
     - 53.4 ns
   * - ``host_rst_n``
     - ``host_clk``, 20.0 ns
     - 120.0 ns
     - 80.0 ns

One minimum of 200 ns serves all three pins, with all three clocks running.
The six ``core_clk`` cycles (52.2 ns) in which the core takes ``smp_rst_n`` or
``host_rst_n`` lie within each pin's figure in the table. The remaining margin
covers the pad and reset tree delay and clock jitter.

Modes
=====

Three modes are timed, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.695 ns, ``smp_clk`` 24.437 ns, ``host_clk`` and
       ``host_tx_clk`` 20.0 ns
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` 40 ns (25 MHz) on every flop
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` 40 ns, stuck-at capture at the shift rate

Every flop is on one of three scan chains, stitched in the flow from
``scan_in[k]`` to ``scan_out[k]`` and balanced in length. Shift is closed like
functional mode, setup and hold at both corners.

Pads
====

The die has 16 pad positions per side, using the kit's 80 x 180 um pad cells
and ``sg13g2_Corner`` cells. Positions are counted from west to east on the
south and north sides and from south to north on the east and west sides. The
positions are listed below. VDD and VSS are core supply pads
(``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), and IOVDD and IOVSS are IO supply
pads (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Position
     - South
     - East
     - North
     - West
   * - 1
     - IOVDD
     - ``host_rst_n``
     - IOVSS
     - IOVSS
   * - 2
     - ``scan_in[0]``
     - ``host_rx_valid``
     - IOVDD
     - VDD
   * - 3
     - ``scan_in[1]``
     - ``host_rx_data[1]``
     - IOVSS
     - ``smp_rst_n``
   * - 4
     - ``scan_in[2]``
     - ``host_rx_data[0]``
     - VSS
     - ``smp_i[1]``
   * - 5
     - VSS
     - ``host_clk``
     - IOVDD
     - ``smp_i[0]``
   * - 6
     - ``core_rst_n``
     - ``host_rx_ready``
     - IOVSS
     - ``smp_clk``
   * - 7
     - VDD
     - IOVDD
     - IOVDD
     - ``smp_q[1]``
   * - 8
     - ``core_clk``
     - ``host_tx_clk``
     - VDD
     - ``smp_q[0]``
   * - 9
     - VSS
     - ``host_tx_valid``
     - IOVSS
     - VSS
   * - 10
     - ``test_mode``
     - ``host_tx_data[3]``
     - IOVDD
     - IOVDD
   * - 11
     - ``scan_en``
     - ``host_tx_data[2]``
     - IOVSS
     - IOVSS
   * - 12
     - VDD
     - ``host_tx_data[1]``
     - IOVDD
     - IOVDD
   * - 13
     - ``scan_out[0]``
     - ``host_tx_data[0]``
     - VSS
     - IOVSS
   * - 14
     - ``scan_out[1]``
     - IOVSS
     - IOVSS
     - VDD
   * - 15
     - ``scan_out[2]``
     - VSS
     - IOVDD
     - IOVDD
   * - 16
     - IOVSS
     - VDD
     - IOVSS
     - IOVSS

Each side carries at least one IOVDD and one IOVSS pad, and the six VDD and
six VSS pads are spread as two and one on the west, one and one on the east,
two and two on the south, and one and two on the north. The sample pads sit
low on the west side, beside the sample port and below the west macro stack,
with ``smp_clk`` between the I and Q pairs. The host pads sit low on the east
side, beside the host port, with an IO supply pair around the transmit
outputs. ``core_clk`` sits at the middle of the south side between core supply
pads, facing the clock and reset cluster. A signal pad that ends up beside a
macro stack reaches its port logic through the band between the pad ring and
the core, under the TopMetal core ring.

Floorplan
=========

Outline
-------

The outline is set at RTL freeze. The core area is the standard-cell area at
floorplan, scan flops included, plus the 1.351 mm2 of SRAM, divided by the
starting utilization of 0.52, and the core is square. The derived sizes are
listed below, from the eight-channel netlist at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Quantity
     - Derivation
     - Value
   * - SRAM area
     - 9 x 784.48 x 191.34 um
     - 1.351 mm2
   * - cell area
     - 81,403 standard cells at floorplan, scan flops and tap cells included
     - 1.430 mm2
   * - core area
     - (cell area + 1.351 mm2) / 0.52
     - 5.347 mm2
   * - core side
     - square root of the core area
     - 2.312 mm (2,312.64 x 2,313.36 um on the site grid)
   * - die side
     - core side + 2 x (140 um bond and seal offset + 180 um pads + 80 um
       ring band)
     - 3.115 mm
   * - pad pitch
     - (die side - 2 x (140 + 180) um) / 16
     - 155 um
   * - spine width
     - core side - 2 x 784.48 um
     - 744 um
   * - pin channel width
     - 300 signals on two horizontal layers at 0.42 um, at 70% of the
       tracks, rounded up to 24 cell rows of 3.78 um
     - 90.72 um
   * - back-to-back gap
     - room to cut the edge rows, 5 cell rows
     - 18.90 um
   * - pin escape under bank 8
     - 11 cell rows
     - 41.58 um
   * - west stack height
     - 5 x 191.34 + 2 x 90.72 + 2 x 18.90 + 41.58
     - 1,217.5 um
   * - east stack height
     - 4 x 191.34 + 2 x 90.72 + 18.90
     - 965.7 um
   * - engine band height
     - core side - west stack height
     - 1.10 mm

The macros alone fix a lower bound on the core width. The spine carries about
850 vertical signals (nine 64-bit read buses, the engines' requests and
grants, and the shared write and BIST data), which need about 850 / 2 x
0.48 um / 0.7 = 290 um on Metal2 and Metal4, so the core cannot be narrower
than about 1.57 + 0.29 = 1.86 mm. At 0.52 utilization that width is reached
with about 0.45 mm2 of cells. Below that the outline follows the macros and
the utilization falls under 0.52.

SRAM stacks
-----------

The nine SRAMs (784.48 x 191.34 um, every pin on one long edge in Metal2) fill
the north of the core in two stacks, flush with the west and east core edges.
No macro is rotated by 90 degrees, because Metal2 pins on a vertical edge have
no clean escape. Within a stack the macros are paired pin edge to pin edge
across a shared channel, R0 above MX, since a macro in R0 has its pins on its
lower edge. The lowest macro of the west stack is in R0 and faces the logic
below. The order from the top is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Stack
     - Bank
     - Orientation
     - Pins face
   * - west
     - 0
     - R0
     - channel W1
   * - west
     - 2
     - MX
     - channel W1
   * - west
     - 4
     - R0
     - channel W2
   * - west
     - 6
     - MX
     - channel W2
   * - west
     - 8
     - R0
     - engine band, across the 41.58 um escape
   * - east
     - 1
     - R0
     - channel E1
   * - east
     - 3
     - MX
     - channel E1
   * - east
     - 5
     - R0
     - channel E2
   * - east
     - 7
     - MX
     - channel E2

Each pin channel holds the address and read capture registers of its two
banks and carries about 300 signals along the macros. The SRAM's control pins
lie near the middle of its edge and its data pins along the whole edge, so the
capture registers are spread along the channel and the arbiter sits at the
middle. The channel is therefore sized from its track count, as in the
table of section 7.1, and not from cell area.

Logic placement
---------------

The spine between the stacks carries the bank buses down to the read hub at
its foot and holds the request routing and the BIST controller. The engine
band below the stacks holds the eight engines, below and beside the read hub. The sample port sits at the west end of the band, near
the sample pads, and the packet unit and host port at the east end, which
also has the 252 um between the shorter east stack and the band. The clock
and reset cluster sits at the south edge, next to the ``core_clk`` pad.
Partial placement blockages hold the pin channels to 50% density and the spine
to 40%, so that the placer does not fill them with unrelated logic, and the
back-to-back gaps take no cells. Global placement pulls the read capture
registers towards the read hub, and a register on the far side of its macro
is reached by a wire round the macro, which the SRAM read budget cannot carry
(1.6 ns for a bypass multiplexer at bank 7). After global placement every read
capture register and bypass multiplexer in the far half of its macro's height
moves into the pin channel, at its own x within the macro's width, ahead of
legalization and the scan stitch.

Power grid and IR drop
======================

IR budget
---------

Static IR drop must stay within 2% of 1.08 V per rail at 1.25 times
full-load power. Drop scales with current, so the limit at full-load power is
2% / 1.25 = 1.6%, or 17.3 mV per rail. The sign-off power run reads the
full-load window alone, between the ``full_load_start_ns`` and
``full_load_end_ns`` markers of the workload run, at the slow corner, since
the average over the whole run lies far below full load.

Grid
----

The grid has the layers listed below, from the top.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Layer
     - Direction
     - Use
   * - TopMetal2
     - horizontal
     - core ring on the north and south sides, and straps over the whole
       core
   * - TopMetal1
     - vertical
     - core ring on the east and west sides, and straps over the whole core
   * - Metal5
     - horizontal
     - straps over the macros only, across their Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` columns, 3 um wide at 15 um pitch
   * - Metal1
     - horizontal
     - rails along the cell rows

The ring has one 20 um line per net, 6 um apart and 6 um from the core, which
takes 52 um of the 80 um band between the pads and the core. It taps the core
supply rails of the pad ring at every pad, and the six VDD and six VSS pads
feed those rails. The TopMetal1 and TopMetal2 straps are 8 um wide at 60 um
pitch per net, with 22 um between the two nets. The macros' ``VDD!`` columns
cover only the 39 um band along the pin edge, so the 15 um Metal5 pitch puts
at least two straps of each net across it. ``VDDARRAY!`` connects to ``VDD``.
The pin channels and the spine have no Metal5 straps, so that the crossbar
keeps Metal2 to Metal5.

A TopMetal2 line wider than 5 um must keep 5 um from any parallel TopMetal2
line beside it for more than 50 um (the kit's TM2.bR rule). Every TopMetal2
power line is wider than 5 um and keeps at least 6 um from its neighbours. The
rule also holds for a signal wire on TopMetal2 that runs beside a strap or the
ring for more than 50 um, so such a wire must keep 5 um from it.

Grid sizing
-----------

The grid is sized for 100 mW of core power (93 mA), a value chosen above the
expected full-load figure, which the first power run replaces. The longest
ring run between two pads of one net is the VSS run from the top of the east
side down to the VSS pad at south position 9, about 3 mm. It feeds about three
eighths of the straps (35 mA) from both ends. Each half, 1.5 mm of a 20 um
line at 0.021 ohm/sq or less (1.58 ohm), carries up to 17 mA spread along it
and drops 17 mA x 1.58 ohm / 2 = 13.4 mV. The pad ring's own supply rails,
which run in parallel, are left out, so this is an upper figure.

A strap layer fed from both ends drops I x pitch x R_sq / (8 x width). That is
1.8 mV for the TopMetal1 straps and 1.3 mV for the TopMetal2 straps if either
carried the whole current, and about 0.8 mV with the two sharing it. The
Metal1 rails, fed every 60 um, add under 0.1 mV. The total of about 14.3 mV
is 83% of the 17.3 mV budget at the sizing value, and the drop at the real
full-load power scales down in proportion.

Timing budgets
==============

The budgets below hold at the slow corner (1.08 V, 125 C) with 5% OCV,
0.26 ns setup uncertainty and 0.05 ns hold uncertainty. Hold is also closed at
the fast corner, where the macro's view is characterized at -55 C. The
derivations take 0.45 ns for a flop's clock-to-output and setup, 0.35 ns per
gate level and 0.52 ns per mm of buffered wire (1.6 ns for 3.1 mm).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Path
     - Budget
     - Derivation
   * - SRAM read, edge 2 to 3
     - 1.3 ns for wire and skew
     - 8.695 - 6.53 x 1.05 - 0.26 - 0.25 setup = 1.33 ns between the SRAM
       clock pin and the capture flops, so the capture flops sit at the data
       pins.
   * - crossbar, edge 3 to 4
     - one cycle, 2.2 mm and a 9-way AND-OR
     - 2.2 mm from bank 0's outer data pins to the hub takes 1.2 ns with OCV,
       and the select four levels (1.4 ns). With 0.71 ns of flop overhead
       and uncertainty this uses 3.3 ns, and no logic is added later.
   * - crossbar, edge 4 to 5
     - one cycle, 2.0 mm
     - the hub to the farthest engine takes 1.1 ns, 1.8 ns with overhead.
   * - request, edge 0 to 1
     - one cycle, 3.4 mm and the arbiter
     - 8.695 - 0.26 - 0.45 - 1.9 (3.4 mm with OCV) = 6.1 ns, of which the
       round-robin decision over ``CHANNELS`` + 1 requesters takes about
       eight levels (2.8 ns), leaving about 3.3 ns.
   * - bank fine gate enable
     - one cycle, 3.4 mm and the arbiter
     - The macro input gate's enable is the arbiter's winner, so it has the
       request path above, less the gate's setup (0.15 ns) and the earlier
       clock of a gate one level above its registers (about 0.3 ns), which
       leaves about 2.8 ns.
   * - root gate enable
     - one cycle, 2.7 mm and one OR
     - The source register is clocked late in the tree (3.5 ns) and the
       enable flop on the trunk behind its delay cells (2.4 ns, see Core
       clock tree), which costs 3.5 x 1.05 - 2.4 x 0.95 = 1.4 ns. 8.695 -
       0.26 - 0.45 - 1.4 - 1.5 (2.7 mm) - 1.0 (an OR of up to 13 bits)
       leaves 4.1 ns. The enable flop's output reaches its root gate, which
       the trunk clocks 0.8 to 1.0 ns after the pad, a whole period later.
   * - core clock insertion
     - 3.5 ns or less
     - From the pad (up to 0.37 ns) to bank 0's clock pin, about 2.9 mm away
       through the spine and its channel, the wire takes about 1.5 ns, which
       leaves about 1.6 ns for the root gate and the buffer levels.
   * - sample input
     - 11 ns after ``smp_clk``
     - Setup has 24.437 - 11 - 0.37 pad - 0.25 - 0.26 = 12.6 ns. The data
       passes the pad in as little as 0.13 ns, while the capture clock also
       passes the clock multiplexer and its branch, so hold is met with
       delay on each input, which setup affords.
   * - host input
     - 9 ns after ``host_clk``
     - Setup has 20.0 - 9 - 0.37 - 0.25 - 0.26 = 10.1 ns, and hold is met as
       for the sample input.
   * - host output
     - 8 ns before ``host_tx_clk``, hold 0 ns
     - Data and clock pass equal 30 mA pads (4.1 to 4.5 ns into 10 pF), and
       OCV on the two costs 2 x 0.05 x 4.3 = 0.43 ns. Setup has 20.0 - 8 -
       0.26 - 0.43 = 11.3 ns. For hold the data must trail the forwarded
       clock at the pins by 0.43 + 0.05 = 0.48 ns, so the output registers
       are clocked after the forwarded clock's branch or get delay.
   * - SRAM input hold
     - 1.38 ns on ``A_ADDR``, 1.22 ns on ``A_DIN``
     - These are the macro's slow-corner hold figures with slow clock edges
       (0.64 and 0.48 ns at the fast corner). They are met with delay cells
       in the bank registers' paths, which the address path affords because
       the macro's address setup is negative.
   * - crossings
     - 8.695 ns
     - Every Gray pointer and synchronizer input is bounded by one core
       period, with no hold check.
   * - scan
     - 40 ns, ports 10 ns
     - Shift paths and scan ports are closed like functional mode, hold at
       both corners.

Power
=====

Standard-cell power at idle must be within 15% of full load, and with four
channels on within 60%. At least 95% of flops sit behind a clock gate, and the
ungated remainder is listed by name. Power and IR figures are taken at the
slow corner, where the targets are stated. The three loads are defined below,
each by a window of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Load
     - Activity
     - Window markers
   * - full load
     - every channel tracking, reads spread over all banks, host port
       streaming measurements
     - ``full_load_start_ns``, ``full_load_end_ns``
   * - four channels
     - four channels tracking, the rest off
     - ``four_channel_start_ns``, ``four_channel_end_ns``
   * - idle
     - every channel off, samples still arriving, host port waiting
     - ``idle_start_ns``, ``idle_end_ns``

At idle only the clock trunk to the root gates, the gate cluster with its
wake sources, the sample FIFO and the host port run. Shared logic is gated by
its own activity, so that its power follows the channel count. If the idle
share sits at its 15% limit and everything else scales with the channels,
four of eight channels give 0.15 + 0.85 / 2 = 57.5% of full load, so the 60%
target leaves 2.5 points for shared logic that does not scale. With fewer
channels the four that run are a larger share of the engines, and the same
reckoning gives more than 60%.

The bank group is shared, so its registers load only when they carry a word.
The read capture register of each bank loads after a read or a BIST read, the
crossbar register of each lane loads with a word for its engine, and the
shared write register loads with a code write. Each of them therefore sits
behind a clock gate of its own, and its clock branch runs only in the cycles
that move a word. Without this the bank group's tree and registers, clocked
in every cycle while any engine is on, took about half of the four-channel
power of the first clock tree (run record of the eight-channel build).

Verification
============

Testbench
---------

A reference model follows the channel arithmetic of the interface
specification bit for bit. The self-checking top-level testbench is written
from the specification by someone other than the RTL's author, and it checks
every packet that the chip sends against the model. Its runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=workload``
     - Sustained run with 256-chip codes (eight words, so every bank is read)
       at a code rate near the limit, stepping through full load, four
       channels and idle with their window markers. It prints
       ``FIGURE sample_msps``, the lowest over the channels of integrated
       samples divided by the time that the channel was on, which must be at
       least 40.9 with no dump lost. The sample_count of every kept dump must
       equal the samples that the sample port delivered in its period, less
       those of a first period that came before integration began.
   * - ``+test=fullcode``
     - Full-length L1C (10,230 chips, 1,800 secondary chips) and E1 (4,092
       and 25) codes at the code rate limit and the widest spacing, started
       near the code and secondary wraps.
   * - ``+test=contention``
     - Every channel on one bank with a 65-chip code, whose last word holds a
       single chip, with no STARVED flag.
   * - ``+test=capacity``
     - Sample clock near the core rate with short codes, where every engine
       integrates every sample.
   * - ``+test=commit``
     - Write rules and refusal codes, staged registers of an off channel, a
       commit against the epoch, writes refused while a commit is pending,
       and a stop in mid-period with a commit pending. A stop is swept
       across the epoch that applies a commit, about four core cycles either
       side, and after each restart a second commit with nothing written must
       keep the set that the restart runs with.
   * - ``+test=packets``
     - CRC and format errors, unknown types, lengths and targets, garbage
       between packets, SYNC at each symbol offset after a discard, and the
       last words of both code areas.
   * - ``+test=overflow``
     - Lost dumps, including epochs that fall while the channel's own packet
       is being built.
   * - ``+test=bist``
     - BIST refused with a channel on, the running and done states, a passing
       result, and code memory invalid until it is reloaded. The power-on
       reset lasts the 200 ns minimum, and 42 core resets of that length are
       swept across the start of a BIST, which each must stop.
   * - ``+test=wake``
     - Every root gate woken from idle and from reset, including the first
       packet after reset, a channel started from idle and a read in flight
       when the last channel stops.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, in a code load and in a measurement
       packet, and the first packet after each release.
   * - ``+test=reset_phase``
     - Resets in each host cycle of a receive byte and of a transmit byte,
       ``core_rst_n`` in the middle of a receive byte with the host resuming
       out of step, sample resets while channels track, and ``core_rst_n``
       around the bank write of a code load.
   * - ``+test=capture``
     - The capture configuration (``test_mode`` 1, ``scan_en`` 0) from
       power-on, with the host and sample ports driven at the core period.
       No macro is accessed, so every code fetch returns the wrapper's write
       data, the last word written, and three channels are checked against
       that word in every bank.

The host model in every run samples ``host_rx_ready`` on ``host_tx_clk`` and
sends its full 16-symbol allowance after ready falls, and every measurement is
checked against the reference model, sample_time included.

Project scripts
---------------

The project's own scripts cover what the sign-off command does not measure.
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Script
     - Check
     - Pass
   * - scan shift
     - a pattern shifted through every chain of the final netlist, and a
       capture cycle with no unknown at the read capture registers
     - every chain
   * - four-state reset
     - short Icarus simulation of the netlist from unknown state through
       reset
     - no control output or macro enable unknown
   * - reset domains
     - Verilator simulation of the RTL with ``smp_rst_n`` at 12 offsets in
       the core cycle while two channels track, channel 1 seeing a change
       of the sample bus between edges one edge late, and ``host_rst_n`` in
       the command cycle of 6 CODE and 6 CONTROL packets, the command unit
       seeing the strobe the same way; 27 core strobes watched
     - no watched strobe changes between ``core_clk`` edges, equal dumps
       on both channels and against sample_time, every command whole or
       not at all
   * - power of three loads
     - standard-cell power in each window at the slow corner
     - idle 15%, four channels 60% of full load
   * - gated flops
     - flops behind a clock gate in the final netlist, the rest listed by
       name
     - 95%
   * - utilization
     - core utilization of the placed design against the outline
     - 0.52 at RTL freeze
   * - clock insertion
     - ``core_clk`` pad to every clock sink (flops, latches, SRAM clock
       pins), fine gates included, at every corner
     - 3.5 ns
   * - chip-select count
     - a monitor on the SRAM wrapper counts macro enables against granted
       reads, code writes and BIST accesses over the bench runs
     - equal counts
   * - BIST on the final netlist
     - the kit's SRAM model, and a model with one stuck bit
     - pass, and a fail on that bank
   * - TM2.bR
     - spacing of TopMetal2 lines on the final layout
     - 5 um beside every line wider than 5 um over 50 um
   * - clock slew
     - slew at every clock-tree pin at each corner and mode, run when the
       constraints limit clock-path slew
     - within the limit
   * - floorplan and scan targets
     - placed design and flow settings in CI (utilization, keep-outs, pin
       sides, macro orientation, chains, routing layers)
     - as in section 7

Sign-off
--------

``signoff run signoff/sundowner.toml`` judges the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
the three modes at the slow and fast corners, the layout, the power grid and
static IR drop, DRC and LVS. CI runs ``--only lock,design,bench``, the early
check on the placed database, the floorplan and scan target script, and the
flow through global placement. ``make signoff`` rebuilds the design from a
clean checkout to GDS and runs the command and the project scripts.
