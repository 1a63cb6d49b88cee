=======================================
Sundowner-CORR interface specification
=======================================

.. sectnum::

Design
======

Sundowner-CORR is a correlator for Galileo E1 and GPS L1C signals. It takes
2-bit I and Q samples from an L1 front end at 40.92 Msps and correlates them,
in ``CHANNELS`` channel engines (8 in this chip), against replicas of codes
that the host has loaded into on-chip memory. Once per code period each
channel produces early, prompt and late pilot sums and a prompt data sum, and
the chip sends them to the host, which closes the tracking loops and writes
the channel registers.

The sample port is on the west side, the host port on the east side, and the
core clock, core reset and test controls are on the south side. The sample
clock, the host clock and the 115 MHz core clock are mutually asynchronous.
The host port carries framed packets in both directions, each protected by a
CRC. Packets from the host write channel registers, load code memory, start
the memory self-test and ask for status. Packets from the chip carry
measurements and status. Every measurement carries the value of a sample
counter that all channels share, so that the host can relate the phases of
different channels to the same sample.

Ports
=====

Signal ports
------------

The signal ports are listed below by side. Every input uses the
``sg13g2_IOPadIn`` pad and every output the ``sg13g2_IOPadOut30mA`` pad. The
pad positions, supply pads included, are given in the Sundowner-CORR
specification, section Pads.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 18 46

   * - Port
     - Side
     - Dir
     - Timed on
     - Function
   * - ``smp_clk``
     - west
     - in
     -
     - Sample clock from the front end, 40.92 MHz
   * - ``smp_rst_n``
     - west
     - in
     - asynchronous
     - Sample-domain reset, active low
   * - ``smp_i[1:0]``
     - west
     - in
     - ``smp_clk`` rising
     - In-phase sample (section 3)
   * - ``smp_q[1:0]``
     - west
     - in
     - ``smp_clk`` rising
     - Quadrature sample (section 3)
   * - ``host_clk``
     - east
     - in
     -
     - Host clock, 50 MHz
   * - ``host_rst_n``
     - east
     - in
     - asynchronous
     - Host-domain reset, active low
   * - ``host_rx_valid``
     - east
     - in
     - ``host_clk`` rising
     - A receive symbol is present
   * - ``host_rx_data[1:0]``
     - east
     - in
     - ``host_clk`` rising
     - Receive symbol
   * - ``host_rx_ready``
     - east
     - out
     - ``host_tx_clk`` rising
     - Stop request, low when the host must stop sending (section 4.2)
   * - ``host_tx_clk``
     - east
     - out
     -
     - Forwarded copy of the host clock
   * - ``host_tx_valid``
     - east
     - out
     - ``host_tx_clk`` rising
     - A transmit nibble is present
   * - ``host_tx_data[3:0]``
     - east
     - out
     - ``host_tx_clk`` rising
     - Transmit nibble
   * - ``core_clk``
     - south
     - in
     -
     - Core clock, 115 MHz, and 25 MHz in scan test
   * - ``core_rst_n``
     - south
     - in
     - asynchronous
     - Core reset, active low
   * - ``test_mode``
     - south
     - in
     - static
     - Scan test mode (section 10)
   * - ``scan_en``
     - south
     - in
     - ``core_clk`` rising
     - Scan shift enable
   * - ``scan_in[2:0]``
     - south
     - in
     - ``core_clk`` rising
     - Scan chain inputs
   * - ``scan_out[2:0]``
     - south
     - out
     - ``core_clk`` rising
     - Scan chain outputs

Clocks
------

The clocks are listed below. The three input clocks are mutually
asynchronous, and ``host_tx_clk`` is derived from ``host_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Frequency
     - Period
     - Modes
   * - ``core_clk``
     - 115 MHz
     - 8.695 ns
     - functional
   * - ``core_clk``
     - 25 MHz
     - 40.0 ns
     - scan shift and capture
   * - ``smp_clk``
     - 40.92 MHz
     - 24.437 ns
     - functional
   * - ``host_clk``
     - 50 MHz
     - 20.0 ns
     - functional
   * - ``host_tx_clk``
     - 50 MHz
     - 20.0 ns
     - functional, output

Port timing
-----------

Port timing is stated at the pins. It holds at the slow corner (1.08 V,
125 C) with 5% OCV and at the fast corner, and every output drives a 10 pF
board load. The requirements are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Mode
     - Reference
     - Requirement
   * - ``smp_i``, ``smp_q``
     - functional
     - ``smp_clk`` rising
     - Inputs change only between 0 and 11 ns after the edge
   * - ``host_rx_valid``, ``host_rx_data``
     - functional
     - ``host_clk`` rising
     - Inputs change only between 0 and 9 ns after the edge
   * - ``host_tx_valid``, ``host_tx_data``, ``host_rx_ready``
     - functional
     - ``host_tx_clk`` rising
     - Outputs stable from 8 ns before each edge until the edge
   * - every port
     - scan
     - ``core_clk`` rising
     - Inputs change only between 0 and 10 ns after the edge, outputs
       stable from 10 ns before each edge until the edge

The chip takes each input on the first rising edge of its clock after the
input has settled. The host captures each output on the rising edge of
``host_tx_clk`` that follows the edge which launched it.

Sample port
===========

The chip samples ``smp_i`` and ``smp_q`` on every rising edge of ``smp_clk``.
Each is a sign and magnitude pair, with bit 1 the sign (1 for negative) and
bit 0 the magnitude (0 for 1, 1 for 3). The four codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Code
     - Value
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -1
   * - 11
     - -3

Samples cross into the core through a FIFO and are broadcast to the channels,
one per core cycle at most. A sample reaches the channels at most one
``smp_clk`` cycle and four ``core_clk`` cycles after the edge that takes it.
The port has no flow control, because the core takes a sample in every cycle
in which one is waiting, and the FIFO cannot fill at 40.92 Msps. While no
channel is on, samples are dropped and the sample counter (section 7.1) holds.

Host link
=========

Receive
-------

The host sends 2-bit symbols. On every rising edge of ``host_clk`` at which
``host_rx_valid`` is 1, the chip takes one symbol from ``host_rx_data``. Valid
alone marks a transfer, and the host may hold it low between any two symbols.
The first symbol of a byte carries bits 7:6 and the last carries bits 1:0.
The receive path carries up to 100 Mbit/s.

The link does not mark byte boundaries. Whenever the decoder looks for the
start of a packet, it compares the SYNC byte at every symbol position and
takes the byte boundary from the match. A packet can therefore start at any
symbol, and reception recovers at the next packet after a reset of either
side, even a reset that fell in the middle of a byte.

Flow control
------------

``host_rx_ready`` is a stop request, not a handshake. When the host first
samples it low on a rising edge of ``host_tx_clk``, it must stop within the
next 16 symbols, and the chip keeps room for these. The host may resume once
it samples ready high again. Symbols sent beyond that allowance while ready is
low may be lost, and the packet that holds them then fails its CRC. The chip
holds ready low while the host domain or the core is in reset.

Transmit
--------

On every rising edge of ``host_clk`` at which ``host_tx_valid`` is 1, the chip
presents one nibble on ``host_tx_data``, and ``host_tx_clk`` is a copy of
``host_clk`` for the host to capture it with. The high nibble of each byte
comes first. Valid can fall between any two nibbles, and the host counts valid
nibbles only. The host cannot stall the transmit path, which carries up to
200 Mbit/s. While packets wait, the chip sends them at the full rate.
``host_tx_data`` has no meaning while valid is low.

After a reset of the host or core domain the next valid nibble is the high
nibble of the SYNC byte of a status packet (section 8.3). A packet cut by a
reset is incomplete and fails its CRC at the host.

Packets
=======

Frame
-----

Packets in both directions have the frame below. LENGTH counts the payload
bytes, and every field of more than one byte is sent most significant byte
first.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Byte
     - Field
     - Content
   * - 0
     - SYNC
     - 0xC5
   * - 1
     - TYPE
     - packet type
   * - 2
     - LENGTH
     - payload bytes
   * - 3 to 2 + LENGTH
     - PAYLOAD
     - by type
   * - 3 + LENGTH
     - CRC[15:8]
     -
   * - 4 + LENGTH
     - CRC[7:0]
     -

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over TYPE, LENGTH and PAYLOAD. It gives 0x29B1 for
the ASCII string ``123456789``. For example, a status request is sent as
``C5 04 00 D1 CB``, and a write of 1 to the CONTROL register of channel 2 as
``C5 01 06 12 08 00 00 00 01 54 00``.

Decoding
--------

The decoder handles each packet by the following rules:

* It skips bytes until it finds SYNC, at any symbol position.
* It discards a packet as a format error as soon as its TYPE is unknown, its
  LENGTH does not fit the TYPE, or the TARGET of a CODE packet is out of range
  (section 5.4).
* It discards a packet whose CRC fails as a CRC error.
* After a discard it hunts for SYNC again from the symbol that follows the
  SYNC byte of the discarded packet, so that a good packet which a bad one had
  swallowed is still found.
* It executes no part of a packet before its CRC has passed. A CODE packet
  with a bad CRC leaves code memory unchanged.

The re-hunt scans the held symbols at one per core cycle, and the bound of
section 6.2 for a packet found that way counts from the scan of its last
symbol. The decoder has no time-out. A packet cut short takes in the bytes
that follow until its LENGTH is complete.

Packets are executed in the order received. A packet is executed only after
the previous one has finished, its code writes included. Every discard
increments ``crc_errors`` or ``format_errors`` and raises a status packet.

Host to chip
------------

The host sends the packet types below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 30 22

   * - TYPE
     - Name
     - LENGTH
     - Payload
     - Action
   * - 0x01
     - WRITE
     - 6
     - ADDR[15:0], DATA[31:0]
     - writes one channel register (section 6)
   * - 0x02
     - CODE
     - 2 + 8k, k = 1 to 4
     - TARGET[15:0], k words of 8 bytes
     - writes k code words
   * - 0x03
     - BIST
     - 0
     -
     - starts the memory self-test
   * - 0x04
     - STATUS_REQUEST
     - 0
     -
     - asks for a status packet

Code loads
----------

TARGET holds the bank in bits 15:12 and the address of the first word in
bits 8:0, and bits 11:9 must be zero. Each 64-bit word is sent with bit 63
first. For banks 0 to 7 the words are consecutive words of primary code
memory in the interleaved order of section 7.4. Word i goes to the global
index g = 8 x address + bank + i, which lies in bank g mod 8 at address
g div 8, and the last word must lie at an address of 479 or less. For bank 8
word i goes to address + i of the secondary code bank, up to address 383.
A bank above 8, non-zero bits 11:9 or a last word beyond these limits is a
format error, and nothing is written.

A CODE packet holds at most four words, so that the decoder can keep the
whole packet until its CRC has been checked. A full load of the 3,840
primary words takes 960 packets, about 3.0 ms at the full receive rate.

Memory self-test
----------------

BIST runs March C- on all nine banks and takes under 5,200 core cycles
(45 us). It starts only while every channel is off, and it clears
``CODE_VALID`` when it starts. When it completes, the chip sends a status
packet with ``BIST_DONE`` and ``BIST_RESULT`` set and one fail bit per bank,
within 50 us of the BIST packet. Code memory must be reloaded afterwards.

Measurement packet
------------------

The chip sends one measurement packet (TYPE 0x81, LENGTH 44) for each kept
dump of a channel. Its payload is listed below, and the phases and sums are
defined in section 7.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Byte
     - Field
     - Content
   * - 0
     - channel
     - channel number
   * - 1
     - flags
     - bit 0 FIRST, the first dump after switch-on. Bit 1 LOST, one or more
       dumps of this channel were lost before this one. Bit 2 UPDATED, a
       committed update took effect at the start of this period. Bit 3
       STARVED, a replica lacked its code word in this period. Bits 7:4 are
       zero.
   * - 2
     - lost
     - dumps of this channel lost since its previous kept dump, saturating
       at 255
   * - 3 to 6
     - sample_time
     - shared sample counter value of the first sample of the next period
   * - 7 to 9
     - sample_count
     - samples integrated into this dump
   * - 10 to 11
     - code index
     - chip index at sample_time, bits 15:14 zero
   * - 12 to 15
     - code fraction
     - chip fraction at sample_time
   * - 16 to 19
     - carrier phase
     - carrier phase at sample_time
   * - 20 to 43
     - sums
     - EI, EQ, PI, PQ, LI, LQ, DI, DQ in that order, 24-bit two's complement,
       three bytes each

A measurement packet takes 49 bytes on the link, or 1.96 us at the full
transmit rate.

Status packet
-------------

The status packet (TYPE 0x82, LENGTH 12) has the payload below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Byte
     - Field
     - Content
   * - 0
     - reasons
     - bit 0 CORE_RESET, bit 1 LINK_RESET (``host_rst_n`` or ``core_rst_n``),
       bit 2 BIST_DONE, bit 3 ERROR (a packet refused or discarded), bit 4
       REQUESTED, raised since the previous status packet
   * - 1
     - state
     - bit 0 CODE_VALID, bit 1 BIST_RUNNING, bit 2 BIST_RESULT (bytes 2 and 3
       hold a result)
   * - 2 to 3
     - BIST fail
     - bit b set when bank b failed, banks 8 to 0 in bits 8 to 0
   * - 4 to 5
     - channels on
     - bit c set when channel c is on
   * - 6
     - crc_errors
     - packets discarded for their CRC
   * - 7
     - format_errors
     - packets discarded for their format
   * - 8
     - refused
     - packets refused
   * - 9
     - last refusal
     - code of the latest refusal (section 5.8), 0 for none
   * - 10
     - lost dumps
     - sum of the lost counts carried by measurement packets
   * - 11
     - CHANNELS
     - number of channel engines

Byte 0 holds the reasons pending when the packet starts, and every other byte
is read as it is built.

The counters in bytes 6 to 8 saturate at 255. They and byte 9 are cleared by
``host_rst_n`` and by ``core_rst_n``. Byte 10 saturates at 255 and is cleared
by ``core_rst_n`` alone. A dump lost after the last kept dump of a channel
is counted only when a later dump of that channel carries it, so a channel
that is stopped and never restarted can leave losses out of byte 10. A lost
count is added when the dump buffer that carries it is released after the
last byte of its packet enters the transmit FIFO, so a packet cut by a reset
before that adds nothing and its resent copy adds the count once. A packet
cut by ``host_rst_n`` while its last bytes are still in the transmit FIFO or
the serializer (up to nine bytes, 0.36 us) is not sent again, and its dump
and the losses that it carried are not counted again.
``CODE_VALID`` is cleared by core reset and by BIST start, and set when the
last word of the first CODE packet written after either is written.
``BIST_RESULT`` is set when BIST completes and cleared by core reset and by
the next BIST start, and bytes 2 and 3 are zero while it is clear.

The chip sends a status packet after a core reset, after each link reset,
when BIST completes, after each refusal or discard, and in answer to
STATUS_REQUEST. Reasons pending together are merged into one packet, and a
reason raised after a status packet has started goes into the next one.
Status packets go ahead of measurement packets at packet boundaries.

Refusals
--------

A packet that passes its CRC but asks for something that the chip cannot do
in its present state is refused. It is not executed, the refused count rises,
byte 9 of the next status packet takes its code, and a status packet follows.
The codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Refused command
   * - 1
     - BIST while a channel is on or BIST runs
   * - 2
     - CODE while BIST runs
   * - 3
     - CONTROL with ON = 1 to an off channel while ``CODE_VALID`` is 0 or
       BIST runs
   * - 4
     - WRITE of a start register (0x03 to 0x07) to a running channel
   * - 5
     - WRITE of a staged register (0x00 to 0x02), or CONTROL with
       ON = 1 and COMMIT = 1, while a commit is pending
   * - 6
     - WRITE with ADDR[15:8] outside 0x10 to 0x0F + ``CHANNELS``, or to an
       unknown register index

Where more than one code applies to a WRITE, code 6 is checked first, then
4, 5 and 3.

Channel registers
=================

Register map
------------

The host writes channel registers with WRITE packets. ADDR[15:8] is 0x10 plus
the channel number, and ADDR[7:0] is the register index. The registers of
each channel are listed below. They reset to zero, bits outside a register's
field are ignored, and none can be read back. Fixed-point registers hold the
value times the stated power of two, so that a CODE_RATE of 0x06666666 is
0.025 chip per sample (1.023 Mchip/s at 40.92 Msps).

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 38 12

   * - Index
     - Name
     - Bits
     - Content
     - Class
   * - 0x00
     - CARRIER_FREQ
     - 31:0
     - carrier frequency, signed, cycles per sample x 2^32
     - staged
   * - 0x01
     - CODE_RATE
     - 29:0
     - code rate, chips per sample x 2^32, below 0.25
     - staged
   * - 0x02
     - SPACING
     - 14:0
     - early and late offset, chips x 2^16, below 0.5
     - staged
   * - 0x03
     - CARRIER_PHASE
     - 31:0
     - start carrier phase, cycles x 2^32
     - start
   * - 0x04
     - CODE_PHASE
     - 13:0
     - start chip index, below L
     - start
   * - 0x05
     - CODE_FRAC
     - 31:0
     - start chip fraction, chips x 2^32
     - start
   * - 0x06
     - CODE_SETUP
     - 13:0, 19:16, 30:20
     - code length L (64 to 10,230 chips) in 13:0, slot (0 to 11) in 19:16,
       secondary length S (0 for none, or 1 to 1,800) in 30:20
     - start
   * - 0x07
     - SEC_PHASE
     - 10:0
     - start secondary chip, below S
     - start
   * - 0x08
     - CONTROL
     - 1:0
     - bit 0 ON, bit 1 COMMIT
     - control

The chip does not check register values against their ranges. A channel
started with values outside them gives undefined measurements, but it cannot
disturb another channel, the host link or code memory.

Write rules
-----------

A channel is off after reset and after CONTROL with ON = 0, and it runs from
an accepted ON = 1 until then. A commit is pending from an accepted COMMIT
until the epoch that applies it. The effect of each write in each state is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Write
     - Channel off
     - Running
     - Running, commit pending
   * - staged register
     - active and staged sets
     - staged set
     - refused, code 5
   * - start register
     - active set
     - refused, code 4
     - refused, code 4
   * - CONTROL, ON = 1, COMMIT = 0
     - starts the channel, or refused with code 3
     - no effect
     - no effect
   * - CONTROL, ON = 1, COMMIT = 1
     - starts the channel and ignores COMMIT, or refused with code 3
     - commit becomes pending
     - refused, code 5
   * - CONTROL, ON = 0
     - no effect
     - stops the channel
     - stops the channel

Starting a channel starts its NCOs at the values of its start registers. A
commit copies the whole staged set into the active set at the next epoch
(section 7.7). Stopping a channel discards its running integration without a
dump, cancels a pending commit and reloads the staged set from the active set,
so that no uncommitted value carries into the next run. A dump already in the
buffer is still sent.

A write takes effect at most 16 core cycles, and ON = 1 at most 20 core
cycles, after the ``host_clk`` edge that takes the last symbol of its packet,
provided that no earlier packet is still executing and the packet was not
found by a re-hunt (section 5.2).

Channel arithmetic
==================

The rules in this section are bit-exact, and the reference model follows them.

Samples and the sample counter
------------------------------

The shared sample counter is 32 bits wide. It is 0 for the first sample
broadcast after core reset and advances by one for every broadcast sample,
wrapping at 2^32. Samples are broadcast only while at least one channel is on,
so time with no channel on, or with the sample domain in reset, does not
advance the counter.

The samples that a channel takes after it is switched on are numbered
n = 0, 1, 2 and so on. Sample 0 is the first sample broadcast after the ON
write takes effect, and the channel takes every broadcast sample from then
on. I(n) and Q(n) are the values from the table in section 3.

Carrier
-------

The carrier phase is 32 bits wide, in cycles x 2^32. It starts at
CARRIER_PHASE and advances by the carrier frequency F after each sample.

::

   theta(0)   = CARRIER_PHASE
   theta(n+1) = (theta(n) + F) mod 2^32

The top three bits k = theta(n)[31:29] select the cosine and sine below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The carrier is wiped off as follows, and the magnitude of the result is at
most 9.

::

   I'(n) = I(n) * cos + Q(n) * sin
   Q'(n) = Q(n) * cos - I(n) * sin

Code phase and epoch
--------------------

The code phase P is a 46-bit number, a 14-bit chip index above a 32-bit chip
fraction, so that P = index x 2^32 + fraction. It starts at the start
registers and advances by the code rate R after each sample, modulo the code
length L.

::

   P(0)   = CODE_PHASE * 2^32 + CODE_FRAC
   P(n+1) = P(n) + R               if P(n) + R <  L * 2^32
   P(n+1) = P(n) + R - L * 2^32    if P(n) + R >= L * 2^32

Sample n is the last sample of its code period, its epoch, when
P(n) + R >= L x 2^32. Since R is below 0.25 chip, the index advances by at
most one per sample.

Code memory
-----------

Primary code memory holds 12 slots of 320 words in banks 0 to 7. Word w of
slot s has the global index g = 320 x s + w and lies in bank g mod 8 at
address g div 8. Consecutive words of a code therefore lie in consecutive
banks, and slot s starts in bank 0 at address 40 x s. Chip k of a slot is in
word k div 32 at pair j = k mod 32. Bit 2j + 1 of the word is the data chip
and bit 2j the pilot chip, so that the first byte of a word in a CODE packet
holds pairs 31 to 28.

The secondary code of slot s lies in bank 8. Secondary chip m is bit m mod 64
of the word at address 32 x s + m div 64.

A chip bit of 0 stands for +1 and a bit of 1 for -1.

Replicas
--------

The prompt replica follows P(n). The early replica runs D ahead of it and the
late replica D behind, with D = SPACING x 2^16.

::

   PP(n) = P(n)
   PE(n) = (P(n) + D) mod (L * 2^32)
   PL(n) = (P(n) - D) mod (L * 2^32)

For a phase X, pilot(X) and data(X) are the pilot and data chips at index
X div 2^32 of the channel's slot, and sc(X) is the BOC(1,1) subcarrier, +1
when bit 31 of the fraction is 0 and -1 when it is 1. The secondary chip c2
is chip m of the slot's secondary code and is the same for the three pilot
replicas. m starts at SEC_PHASE and advances by one at every epoch, wrapping
at S, and c2 is +1 when S is 0. The replicas are as follows.

::

   rE(n) = pilot(PE(n)) * sc(PE(n)) * c2
   rP(n) = pilot(PP(n)) * sc(PP(n)) * c2
   rL(n) = pilot(PL(n)) * sc(PL(n)) * c2
   rD(n) = data(PP(n))  * sc(PP(n))

Accumulation and dumps
----------------------

Each channel has eight 24-bit two's complement accumulators, which wrap on
overflow. Every integrated sample adds to them as follows, for X = E, P, L
and D.

::

   XI = (XI + I'(n) * rX(n)) mod 2^24
   XQ = (XQ + Q'(n) * rX(n)) mod 2^24

At the epoch of sample n the channel dumps its sums with the values below,
and clears the sums and the sample count for the period that begins with
sample n + 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - sample_time
     - counter value of sample n, plus 1, modulo 2^32
   * - sample_count
     - samples integrated in the period, modulo 2^24
   * - code index and fraction
     - P(n+1), after the wrap
   * - carrier phase
     - theta(n+1)

In the first period after switch-on, integration begins at the first sample
for which the channel holds every code word that its replicas need, at most 80
core cycles after the later of ON taking effect and sample 0. This also holds
for a channel started while ``smp_rst_n`` is low. Earlier samples advance the
NCOs but are not accumulated, and sample_count counts only the integrated
samples. An epoch that falls before the first integrated sample ends no period
and gives no dump, so the first period then runs to the following epoch. The
fetch timing decides on which side of the first integrated sample an epoch
within those 80 cycles falls, so either outcome can be seen. The host tells
them apart by FIRST, sample_time and sample_count. While samples arrive, a
commit cannot take effect before the first integrated sample, because it needs
a second WRITE packet, which ends at least 101 core cycles after the one that
sets ON. Every later period integrates all of its samples. The dump of the
first period has FIRST set.

STARVED is set when a replica lacked its code word at some sample of the
period, and the sums of that dump are undefined. It never occurs within the
code rate limit and the channel count of this chip.

A period of 10,230 chips at 40.92 Msps lasts 409,200 samples, and its sums
stay within 409,200 x 9 = 3.7 M, inside the signed 24-bit range.

Commits
-------

An accepted COMMIT copies the whole staged set (CARRIER_FREQ, CODE_RATE and
SPACING) into the active set at the first epoch after it takes effect. The new
values apply from sample n + 1 after that epoch, and the dump of the period
that begins there has UPDATED set. The step from sample n to sample n + 1, and
so P(n+1) and theta(n+1) in the dump, still use the old values. The start
registers never change while a channel runs.

Dump buffer
-----------

Each channel has one dump buffer. It is full from the epoch that fills it
until the last byte of its measurement packet has been built, so that a
packet always holds a single dump. An epoch that finds the buffer full
discards its new dump and counts it as lost. The number of dumps lost since
the previous kept dump is copied into the next kept dump, with LOST set when
it is not zero. If the first dump after switch-on is lost, no packet carries
FIRST.

Resets
======

Effect of each reset
--------------------

The chip has one reset pin per clock domain, each active low. ``core_rst_n``
is asserted asynchronously in every domain. ``smp_rst_n`` and ``host_rst_n``
are asserted asynchronously in their own domain, and the core takes each of
them through a two-flop synchronizer on assertion as well as release, so that
every core register sees it on the same edge. The core has cleared its part
within six ``core_clk`` cycles after the pin falls. Every reset is released
through a two-flop synchronizer in each domain that it clears. A pin that
clears the logic on one side of a crossing between clocks also clears the
other side while it is held, so that no FIFO is left half reset. The effect of
each pin alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - Pin
     - Clears
     - While asserted
     - After release
   * - ``core_rst_n``
     - every channel (off, registers zero), code fetch and BIST, the packet
       unit and its counters, the sample counter, the sample FIFO and both
       host FIFOs with the serializer
     - samples dropped, ``host_rx_ready`` and ``host_tx_valid`` low
     - status packet with CORE_RESET and LINK_RESET, ``CODE_VALID`` 0, code
       memory undefined
   * - ``smp_rst_n``
     - sample capture and both sides of the sample FIFO
     - samples dropped
     - channels go on with the samples that arrive, and no status packet is
       sent
   * - ``host_rst_n``
     - the host domain, both sides of both host FIFOs, the decoder and the
       packet builder, and the error counters
     - ``host_rx_ready`` and ``host_tx_valid`` low
     - status packet with LINK_RESET. Pending ERROR and REQUESTED reasons
       are dropped, and a pending CORE_RESET or BIST_DONE is reported after
       the release. The dump whose packet was cut is sent again if the core
       took the reset before the packet's last byte entered the transmit
       FIFO (see below).

Because a core reset also resets both host FIFOs, the decoder and the packet
builder, the status packet after every core reset has both CORE_RESET and
LINK_RESET set. A packet cut by a reset is never executed, and the status
packet that follows the reset tells the host to send it again.

Minimum length
--------------

Each reset pin must be held low for at least 200 ns while all three clocks
run. The derivation is given in the Sundowner-CORR specification, section
Resets.

Ports after release
-------------------

No port accepts a transfer while the logic behind it is in reset. After
release the ports behave as follows:

* ``host_rx_ready`` rises within 6 ``host_clk`` cycles after the later of
  ``host_rst_n`` and ``core_rst_n`` is released, and every symbol that the
  host sends once it has sampled ready high is taken.
* ``host_tx_valid`` is low on at least the first 8 rising edges of
  ``host_clk`` after that release, and then a status packet begins.
* Samples taken on the first two rising edges of ``smp_clk`` after the later
  of ``smp_rst_n`` and ``core_rst_n`` is released are dropped, and from the
  fourth edge on every sample is accepted. The sample of the third edge may
  be either.

Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
register, bank, buffer or link, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Write of a staged register, or a second COMMIT, while a commit is
       pending
     - Refused with code 5. The pending commit applies unchanged.
   * - COMMIT and an epoch
     - The commit applies at the first epoch after the write takes effect.
       An epoch that falls within the bound of section 6.2 may or may not
       apply it, and UPDATED shows which period began with the new values.
   * - Staged write and an epoch, no commit pending
     - The staged set changes and the running channel does not, in either
       order.
   * - CONTROL with ON = 0 and an epoch in the same cycle
     - The order is free. The dump of that period is either kept or
       discarded with the integration.
   * - CONTROL with ON = 0 and a pending commit
     - The order against the epoch that would apply the commit is free. If
       the stop is first, the commit is cancelled and the staged values are
       discarded. If the epoch is first or falls in the same core cycle, the
       committed values become active and the stop reloads the staged set
       with them. The host must therefore write CARRIER_FREQ, CODE_RATE and
       SPACING again before the next ON = 1.
   * - Two writes to one register or one code word
     - Executed in packet order, and the later value stays.
   * - Code write and an engine read of the same bank
     - The bank arbiter serializes them, and both complete. A read of the
       word being written returns the word from before or after the write,
       depending on the order of the grants. The host must therefore never
       load a slot that a running channel uses.
   * - Several engines reading one bank
     - Round-robin grant over the engines and the code writer. Every request
       waits at most ``CHANNELS`` cycles, and no replica starves.
   * - Primary and secondary fetch of one engine
     - They never meet, because an engine has one request in flight.
   * - BIST start and a running channel or a pending code write
     - Refused with code 1 while a channel is on. A code write is never
       pending, because packets execute in order and a BIST packet that
       follows a CODE packet finds its writes complete.
   * - BIST start and reads already granted to a channel just stopped
     - BIST makes its first access only after the fetch pipeline is empty,
       and the read data is dropped.
   * - CODE, or CONTROL with ON = 1, during BIST
     - Refused with code 2 or 3. Other WRITEs and STATUS_REQUEST are
       executed.
   * - BIST start during BIST
     - Refused with code 1, and the running test goes on.
   * - Dumps of several channels and the host link
     - One packet at a time, round-robin by channel number, starting after
       the channel last sent. After a link reset the round robin starts at
       channel 0. A waiting dump keeps its buffer, and later dumps of that
       channel are lost and counted.
   * - An epoch and a dump buffer whose packet is being built
     - The new dump is discarded and counted as lost, and the packet holds
       the old dump alone.
   * - Status and measurement packets
     - Status goes first at the next packet boundary, and a packet in
       progress is never interrupted. A steady stream of bad packets can
       hold off measurements, whose dumps are then lost and counted.
   * - A reset and a transfer between clocks, in any cycle of it
     - Both sides of the FIFO are reset together and its contents are lost.
       A receive packet cut by the reset fails its CRC or is cut off by the
       decoder reset, and is never executed. A transmit packet cut by it
       fails its CRC at the host. After ``host_rst_n`` the dump is sent
       again unless the packet's last byte had entered the transmit FIFO
       before the core took the reset, and after ``core_rst_n`` it is lost
       with the channel state.
   * - ``host_rst_n`` within 16 core cycles (20 for ON = 1) after the last
       symbol of a packet
     - The packet is executed whole or not at all.
   * - ``host_rst_n`` while a CODE packet is being written
     - The load completes, because the symbol buffer keeps the packet's
       symbols until its words have been read.
   * - ``core_rst_n`` and a code write or BIST
     - Both stop. Code memory is undefined and ``CODE_VALID`` is 0.
   * - ``smp_rst_n`` while channels run
     - The channels keep their phases and sums and go on with the next
       accepted sample. The sample counter does not advance, so sample_time
       shows no gap.

Test mode
=========

``test_mode`` = 1 serves scan test alone. It makes ``core_clk`` the clock of
every flop, the sample and host domains included, and ``host_tx_clk`` then
follows ``core_clk``. It bypasses the reset synchronizers, so that each reset
pin acts directly, holds every SRAM enable low, so that no macro is read or
written, and makes the read capture registers take the SRAM wrapper's inputs.
With ``scan_en`` = 1 the three chains shift from ``scan_in[k]`` to
``scan_out[k]`` at up to 25 MHz. Outside scan test ``test_mode`` and
``scan_en`` must be held at 0, and ``scan_out`` has no meaning.
