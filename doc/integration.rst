===========================================
Sundowner-CORR integration datasheet
===========================================

.. sectnum::

Part
====

Sundowner-CORR is an eight-channel Galileo E1 and GPS L1C correlator, delivered
as one flat hard block (``sundowner``) with its own pad ring. The die is
3,115 x 3,115 um and holds a 2,312.64 x 2,313.36 um core with nine 512x64
SRAMs, surrounded by 64 pad positions, 16 per side, in the kit's 80 x 180 um
pad cells with 70 x 70 um bond pads outside them. The core runs from a 1.2 V
supply (1.08 V to 1.32 V over the corners) and the pads from a 3.3 V IO
supply (3.0 V to 3.6 V). The pins, packets and registers are specified in
the Sundowner-CORR interface specification, and the design itself in the
Sundowner-CORR specification.

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut30mA``. Core supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) feed the core ring at six points per net, and IO supply
pads (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) feed the pad ring's IO
rails. Every pad cell is also tied to the core supply rails of the pad ring,
so the six VDD and six VSS pads serve the pads' own core-side logic too.

Pad ring
========

The pad positions are set by the flow's pad script and the tables below are
written from the final database by ``scripts/pad_table.tcl``
(``DESIGN=build/sundowner/final/final.odb``). The bond pad centre is given in
die coordinates with the origin at the south-west die corner.

South side
----------

The south side carries the core clock, the core reset and the test pins. Its
pads are counted from west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Position
     - Pad cell
     - Signal
     - Bond pad centre (um)
   * - 1
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 430.0, 105.0
   * - 2
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]``
     - 580.0, 105.0
   * - 3
     - ``sg13g2_IOPadIn``
     - ``scan_in[1]``
     - 730.0, 105.0
   * - 4
     - ``sg13g2_IOPadIn``
     - ``scan_in[2]``
     - 880.0, 105.0
   * - 5
     - ``sg13g2_IOPadVss``
     - VSS
     - 1030.0, 105.0
   * - 6
     - ``sg13g2_IOPadIn``
     - ``core_rst_n``
     - 1180.0, 105.0
   * - 7
     - ``sg13g2_IOPadVdd``
     - VDD
     - 1330.0, 105.0
   * - 8
     - ``sg13g2_IOPadIn``
     - ``core_clk``
     - 1480.0, 105.0
   * - 9
     - ``sg13g2_IOPadVss``
     - VSS
     - 1630.0, 105.0
   * - 10
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - 1780.0, 105.0
   * - 11
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - 1930.0, 105.0
   * - 12
     - ``sg13g2_IOPadVdd``
     - VDD
     - 2080.0, 105.0
   * - 13
     - ``sg13g2_IOPadOut30mA``
     - ``scan_out[0]``
     - 2230.0, 105.0
   * - 14
     - ``sg13g2_IOPadOut30mA``
     - ``scan_out[1]``
     - 2380.0, 105.0
   * - 15
     - ``sg13g2_IOPadOut30mA``
     - ``scan_out[2]``
     - 2530.0, 105.0
   * - 16
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 2680.0, 105.0

East side
---------

The east side carries the host link. Its pads are counted from south to
north.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Position
     - Pad cell
     - Signal
     - Bond pad centre (um)
   * - 1
     - ``sg13g2_IOPadIn``
     - ``host_rst_n``
     - 3010.0, 430.0
   * - 2
     - ``sg13g2_IOPadIn``
     - ``host_rx_valid``
     - 3010.0, 580.0
   * - 3
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[1]``
     - 3010.0, 730.0
   * - 4
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[0]``
     - 3010.0, 880.0
   * - 5
     - ``sg13g2_IOPadIn``
     - ``host_clk``
     - 3010.0, 1030.0
   * - 6
     - ``sg13g2_IOPadOut30mA``
     - ``host_rx_ready``
     - 3010.0, 1180.0
   * - 7
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 3010.0, 1330.0
   * - 8
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_clk``
     - 3010.0, 1480.0
   * - 9
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_valid``
     - 3010.0, 1630.0
   * - 10
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_data[3]``
     - 3010.0, 1780.0
   * - 11
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_data[2]``
     - 3010.0, 1930.0
   * - 12
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_data[1]``
     - 3010.0, 2080.0
   * - 13
     - ``sg13g2_IOPadOut30mA``
     - ``host_tx_data[0]``
     - 3010.0, 2230.0
   * - 14
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 3010.0, 2380.0
   * - 15
     - ``sg13g2_IOPadVss``
     - VSS
     - 3010.0, 2530.0
   * - 16
     - ``sg13g2_IOPadVdd``
     - VDD
     - 3010.0, 2680.0

North side
----------

The north side carries supply pads only. Its pads are counted from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Position
     - Pad cell
     - Signal
     - Bond pad centre (um)
   * - 1
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 430.0, 3010.0
   * - 2
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 580.0, 3010.0
   * - 3
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 730.0, 3010.0
   * - 4
     - ``sg13g2_IOPadVss``
     - VSS
     - 880.0, 3010.0
   * - 5
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 1030.0, 3010.0
   * - 6
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 1180.0, 3010.0
   * - 7
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 1330.0, 3010.0
   * - 8
     - ``sg13g2_IOPadVdd``
     - VDD
     - 1480.0, 3010.0
   * - 9
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 1630.0, 3010.0
   * - 10
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 1780.0, 3010.0
   * - 11
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 1930.0, 3010.0
   * - 12
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 2080.0, 3010.0
   * - 13
     - ``sg13g2_IOPadVss``
     - VSS
     - 2230.0, 3010.0
   * - 14
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 2380.0, 3010.0
   * - 15
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 2530.0, 3010.0
   * - 16
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 2680.0, 3010.0

West side
---------

The west side carries the sample port. Its pads are counted from south to
north.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Position
     - Pad cell
     - Signal
     - Bond pad centre (um)
   * - 1
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 105.0, 430.0
   * - 2
     - ``sg13g2_IOPadVdd``
     - VDD
     - 105.0, 580.0
   * - 3
     - ``sg13g2_IOPadIn``
     - ``smp_rst_n``
     - 105.0, 730.0
   * - 4
     - ``sg13g2_IOPadIn``
     - ``smp_i[1]``
     - 105.0, 880.0
   * - 5
     - ``sg13g2_IOPadIn``
     - ``smp_i[0]``
     - 105.0, 1030.0
   * - 6
     - ``sg13g2_IOPadIn``
     - ``smp_clk``
     - 105.0, 1180.0
   * - 7
     - ``sg13g2_IOPadIn``
     - ``smp_q[1]``
     - 105.0, 1330.0
   * - 8
     - ``sg13g2_IOPadIn``
     - ``smp_q[0]``
     - 105.0, 1480.0
   * - 9
     - ``sg13g2_IOPadVss``
     - VSS
     - 105.0, 1630.0
   * - 10
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 105.0, 1780.0
   * - 11
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 105.0, 1930.0
   * - 12
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 105.0, 2080.0
   * - 13
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 105.0, 2230.0
   * - 14
     - ``sg13g2_IOPadVdd``
     - VDD
     - 105.0, 2380.0
   * - 15
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - 105.0, 2530.0
   * - 16
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - 105.0, 2680.0

The supply pads are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Net
     - Pad cell
     - Count
     - Positions
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 6
     - south 7 and 12, east 16, north 8, west 2 and 14
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - south 5 and 9, east 15, north 4 and 13, west 9
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 11
     - south 1, east 7, north 2, 5, 7, 10, 12 and 15, west 10, 12 and 15
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 13
     - south 16, east 14, north 1, 3, 6, 9, 11, 14 and 16, west 1, 11, 13
       and 16

Clocks
======

Three mutually asynchronous clocks enter the part, and the host clock leaves
it again as ``host_tx_clk``. They are listed below. No phase relation between
the input clocks is needed, because every crossing between them is a
Gray-pointer FIFO or a two-flop synchronizer inside the part.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``core_clk``
     - 115 MHz
     - 8.695 ns
     - core logic, channel engines, code memory and packet unit
   * - ``smp_clk``
     - 40.92 MHz
     - 24.437 ns
     - sample capture, from the front end
   * - ``host_clk``
     - 50 MHz
     - 20.0 ns
     - host link receive and transmit
   * - ``host_tx_clk``
     - 50 MHz
     - 20.0 ns
     - output, ``host_clk`` forwarded through the part, against which the
       host outputs are timed

The host must capture ``host_tx_valid``, ``host_tx_data`` and
``host_rx_ready`` on ``host_tx_clk`` and not on its own ``host_clk``, because
these outputs are timed against the forwarded clock at the pins. In scan
test ``core_clk`` runs at 25 MHz and clocks every flop, and ``host_tx_clk``
then follows ``core_clk``.

Port timing
===========

Port timing is stated at the pins, at the slow corner (1.08 V, 125 C) with 5%
OCV and at the fast corner, with an ``sg13g2_buf_4`` driving every input and
10 pF on every output. The constraint of each interface and its worst slack
are listed below, setup at the slow corner and hold at the fast corner. The
slacks come from the port slack script (``make port-slack``) run on the
eleventh release run's final database with each corner's extraction at its
RC corner (Eleventh release run).

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 26 8 8

   * - Interface
     - Ports
     - Reference
     - Constraint at the pins
     - Setup slack (ns)
     - Hold slack (ns)
   * - sample port
     - ``smp_i[1:0]``, ``smp_q[1:0]``
     - ``smp_clk`` rising
     - input delay 0 ns min, 11.0 ns max
     - 10.398
     - 0.271
   * - host receive
     - ``host_rx_valid``, ``host_rx_data[1:0]``
     - ``host_clk`` rising
     - input delay 0 ns min, 9.0 ns max
     - 8.066
     - 0.230
   * - host transmit
     - ``host_tx_valid``, ``host_tx_data[3:0]``, ``host_rx_ready``
     - ``host_tx_clk`` rising
     - output delay 0 ns min, 8.0 ns max
     - 7.863
     - 0.021
   * - resets
     - ``core_rst_n``, ``smp_rst_n``, ``host_rst_n``
     - asynchronous
     - 8.695 ns maximum delay to the first synchronizer stage, no hold
     - 2.584
     - none
   * - scan inputs, shift and capture
     - ``scan_in[2:0]``, ``scan_en``, ``test_mode``, the reset pins
     - ``core_clk`` rising, 40 ns
     - input delay 0 ns min, 10.0 ns max
     - 21.283
     - 0.132
   * - scan outputs, shift and capture
     - ``scan_out[2:0]``
     - ``core_clk`` rising, 40 ns
     - output delay 0 ns min, 10.0 ns max
     - 20.687
     - 2.826

``test_mode`` is static in every mode, and the scan pins carry no data in
functional mode, where they are not timed.

Resets and power-up
===================

Each clock domain has its own active-low reset pin. ``core_rst_n`` is
asserted asynchronously. ``smp_rst_n`` and ``host_rst_n`` are asserted
asynchronously in their own domain, and the core takes them through a
two-flop synchronizer, within six ``core_clk`` cycles. Every reset is
released through a two-flop synchronizer in each domain that it clears, so
the pins need no timing against any clock. The pins are
listed below with their minimum length. Each minimum holds only while all
three clocks run, because the clears behind each pin need clock edges in the
slowest domain that the pin reaches.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Pin
     - Clears
     - Minimum low
     - Clocks running
   * - ``core_rst_n``
     - channels, code fetch and BIST, packet unit, sample counter, every
       FIFO
     - 200 ns
     - all three
   * - ``smp_rst_n``
     - sample capture and both sides of the sample FIFO
     - 200 ns
     - all three
   * - ``host_rst_n``
     - host domain, both host FIFOs, decoder, packet builder, error
       counters
     - 200 ns
     - all three

At power-up the three reset pins must be held low until both supplies are
within their range and all three clocks run, and then for at least 200 ns more.
``test_mode`` and ``scan_en`` must be held at 0 from power-up on. The pins may
be released in any order. After the later of ``core_rst_n`` and ``host_rst_n``
is released, ``host_rx_ready`` rises within 6 ``host_clk`` cycles, and after at
least the first 8 rising edges of ``host_clk`` a status packet with CORE_RESET
and LINK_RESET set begins. Code memory is undefined after power-up, so every
code must be loaded before a channel is started. A later reset of one domain
alone has the effects given in the interface specification, section Resets.

Test modes
==========

The test pins select the modes below. Outside scan test both pins must be
held at 0.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - normal operation
   * - scan shift
     - 1
     - 1
     - ``core_clk`` clocks every flop, the reset synchronizers are bypassed,
       every SRAM enable is held low, and the chains shift at up to 25 MHz
   * - scan capture
     - 1
     - 0
     - as shift, with every flop taking its functional input (stuck-at
       capture at the shift rate)

Every flop is on one of three chains, balanced in length. Where a chain moves
from one clock branch to another it passes a lockup latch. The chains are
listed below, as the flow's scan report of the hand-off layout gives them
(``build/sundowner/place/scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 4,426
     - 4
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 4,426
     - 7
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 4,426
     - 9

A full load or unload of the chains takes 4,426 shift cycles, 177 us at
25 MHz. Each chain ends on a flop with a reset, so ``scan_out`` is known
after reset.

Memory self-test
================

The built-in self-test runs March C- on all nine SRAMs through their own BIST
ports. It is started and read back through the host link, with the packet
formats of the interface specification, section Packets. The procedure is as
follows:

1. Stop every channel by writing CONTROL (index 0x08) with ON = 0 to each
   channel that is on. A status packet (STATUS_REQUEST, ``C5 04 00 D1 CB``)
   shows in bytes 4 and 5 that no channel is on.
2. Send the BIST packet, ``C5 03 00 48 5C``. A BIST packet while a channel
   is on or while BIST runs is refused with code 1, which the status packet
   that follows reports in byte 9.
3. Wait for the status packet with BIST_DONE (byte 0, bit 2) set. It comes
   within 50 us of the BIST packet, since the test takes under 5,200 core
   cycles (45 us at 115 MHz).
4. Read the result from that packet: BIST_RESULT (byte 1, bit 2) is set, and
   bytes 2 and 3 hold one fail bit per bank, bank b in bit b. Zero in both
   bytes is a pass.
5. Load code memory again, because the test overwrites it and clears
   CODE_VALID (byte 1, bit 0).

Power and IR drop
=================

Power is given for three loads of the workload run, at the slow corner, on
the routed netlist with extracted parasitics (``make power-loads``). The
standard cells, the SRAMs and the pads are given apart, and the targets judge
the standard cells alone: idle at most 15% and four channels at most 60% of
full load. The static IR drop of each rail is computed with the grid fed at
the bond pads of its six core supply pads (``make ir-loads``), for each load
and at 1.25 times full-load power, where it must stay within 2% of 1.08 V.
The SRAM figures rest on the kit's SRAM Liberty at the slow corner, and the
pads' own current, which enters and leaves at their own pads, is left out of
the drop.

The figures below come from the power and IR scripts run on the eleventh
release run's final netlist with the slow-corner extraction at maximum RC
(Eleventh release run). Power is in mW, and the ratio is the standard cells'
power over their full-load power.

.. list-table::
   :header-rows: 1
   :widths: 20 13 11 11 13 16 16

   * - Load
     - Standard cells
     - SRAMs
     - Pads
     - Ratio
     - VDD drop
     - VSS drop
   * - full load
     - 39.25
     - 0.025
     - 8.41
     - 100%
     - 9.60 mV (0.89%)
     - 3.91 mV (0.36%)
   * - four channels
     - 23.25
     - 0.024
     - 7.39
     - 59.2% (60% max)
     - 6.48 mV (0.60%)
     - 2.98 mV (0.28%)
   * - idle
     - 3.90
     - 0.024
     - 6.38
     - 9.9% (15% max)
     - 1.55 mV (0.14%)
     - 1.62 mV (0.15%)
   * - 1.25 x full load
     -
     -
     -
     -
     - 12.00 mV (1.11%)
     - 4.89 mV (0.45%)

Both rails stay within 2% at 1.25 times full-load power. The SRAM power is
small because each bank is enabled only in the cycles that read or write it.

Hand-off views
==============

``make views`` writes the views below from the final (signed-off) database
into ``build/sundowner/views``, together with ``manifest.txt``, which lists
every file with its corner or mode and the commit that it came from, marked
dirty when the checkout held changes. Each corner and each mode is written in
a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File
     - View
     - Corner or mode
   * - ``sundowner.gds``
     - layout with seal ring and fill
     -
   * - ``sundowner.lef``
     - abstract
     -
   * - ``sundowner.v``
     - netlist, without physical-only cells
     -
   * - ``sundowner_slow.lib``
     - timing model
     - slow, 1.08 V, 125 C
   * - ``sundowner_typ.lib``
     - timing model
     - typical, 1.20 V, 25 C
   * - ``sundowner_fast.lib``
     - timing model
     - fast, 1.32 V, -40 C
   * - ``sundowner_slow.spef``, ``sundowner_typ.spef``, ``sundowner_fast.spef``
     - parasitics
     - slow, typical, fast
   * - ``sundowner_func.sdc``
     - constraints
     - functional
   * - ``sundowner_shift.sdc``
     - constraints
     - scan shift
   * - ``sundowner_capture.sdc``
     - constraints
     - scan capture
   * - ``sundowner_timing_model.sdc``
     - constraints of the timing models
     - functional, without board drivers

The timing models are written from the functional constraints without the
board's driving cell, because the model would otherwise count that driver's
delay into every input arc, where the receiving chip has drivers of its own.
The mode SDCs are the ones that sign-off reads, board drivers and loads
included, with the clocks propagated. The kit's extraction rules hold a
single, nominal process corner. The slow SPEF carries maximum RC and the fast
SPEF minimum RC, by a capacitance unit of 1.12 and 0.88 pF, as sign-off
times those corners; the typical SPEF is nominal. The SRAM
macros inside the part are timed with the kit's slow, typical and fast
views.

Limitations and open items
==========================

The eleventh release run (Eleventh release run) ends in ``SIGNOFF PASS``,
and every project script passes. Setup and hold are met in every mode and at every corner.
Electrical (slew, capacitance and fanout), clocks (clock slew and port
skew), routing, DRC, LVS, parasitics and IR pass. The core clock insertion
is 3.318 ns at the slow corner with maximum RC (2.163 ns typical, 1.506 ns
fast), within the specification's 3.5 ns, and the arrivals below the taps
spread over 0.319 ns (0.238 ns typical, 0.205 ns fast), within the 0.5 ns
skew budget. Three items concern the margins inside the part, and none
changes the port timing above:

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Item
     - Figure
     - Effect on the receiving chip
   * - core clock insertion
     - 3.318 ns at the slow corner against 3.5 ns
     - met, with 182 ps of margin; the port timing above already includes
       the insertion
   * - four-channel power share
     - 59.2% of full load against the 60% target
     - met, with 0.8 points of margin
   * - hold on the routed layout before the ECO
     - -0.183 ns at the fast corner (setup before the ECO +0.843 ns),
       met by the ECO's 356 hold buffers (+0.021 ns at sign-off)
     - none: the hand-off layout is the ECO's

Two mutants survive in the verification (a stuck receive flag that only
changes idle power, and a missing reset on a BIST start delay flop that the
reset rule makes equivalent), and two in the control draw (a staged-set
write mark that the stop-at-commit rule makes equivalent, and a fetch
request flag that sign-off's own proof shows equivalent when given more
time than its limit). They concern the testbench and not the part.
