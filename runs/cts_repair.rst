Clock tree and repair for sign-off
==================================

The clock tree stage was rerun on the six-channel placed database (RTL of
commit 01eaa81) after the routed database had failed sign-off's ``clocks``
and ``electrical`` checks and missed hold at the input pads (Sign-off timing
on the routed database, section Second run). Each figure below was read with
OpenSTA on the tree stage's database, one corner a session, with the
constraints of the mode and placement parasitics.

1. Causes
---------

Clock-pin slew. With buffers every 400 um, leaf nets of the bank group and
of the engines still reached sinks up to 300 um apart. The worst, beside
bank 2, drove six read-capture flops over 0.28 pF of wire:

.. code-block:: text

   6  0.277  0.058  0.097  10.591 ^ clkbuf_7_42__f_u_core/clk_bank_regs/X (sg13g2_buf_16)
             0.572  0.271  10.861 ^ u_core/u_code_fetch/bank[2].u_bank/read_data[1]$_DFF_P_/CLK

Clock fanout. Where an H-tree's branch segments add up to less than the
buffer distance, the tree builder leaves the root buffer driving every
branch buffer of the last level: 32 in four dump buffers' trees and 16 in 38
other gated trees.

Gate enable slew. The tree builder moved 161 of the 241 clock gates by more
than 50 um towards their sinks, and the sample FIFO's write gates by up to
1.44 mm (``_244_`` from 1316, 2253 um to 1090, 1070 um). Their enables, each
from an ``sg13g2_nor3_1`` beside the FIFO's write logic, then drove that
wire, and no step after the tree repairs data nets:

.. code-block:: text

   1  0.247  3.049  2.200  5.232 ^ u_core/u_sample_port/u_fifo/_210_/Y (sg13g2_nor3_1)
                3.116  0.377  5.609 ^ u_core/u_sample_port/u_fifo/_244_/GATE (sg13g2_slgcp_1)

BIST enables. ``bist_men`` reaches all nine banks from one flop, about 2 mm
of wire that placement estimated at 0.17 pF and routing made 0.50 pF.

Input hold. The port registers are clocked through the clock multiplexers
beside the ``core_clk`` pad, 3.3 ns (slow) and 1.9 ns (fast) after the clock
pin, against a hold budget of 0 ns at the pin. In the flow the constraints
cut every path from those inputs to ``core_clk``, so the scan modes' hold
was never repaired, and the reset pins' removal through the reset bypass
was not timed at all. Once the budgets count from the pin edge, ``scan_en``
and ``test_mode`` also carried a 0 ns hold budget in the flow, which asked
for delay ahead of every scan enable pin (15,379 failing endpoints in a
trial) although every mode holds both by case analysis.

Supplies. ``global_connect`` passes over cells that are already
``dont_touch``, which left the six host output delay cells on no supply.

2. Fixes
--------

The tree settings are unchanged. The clock tree script now does the
following after the tree, in this order:

* splits each clock net with more than eight loads, or with a sink over
  0.15 ns at the slow corner, by location into groups of at most eight
  loads (sinks within 100 um), each behind an ``sg13g2_buf_16`` (255
  buffers);
* repairs data nets again with a wire limit of 700 um (1,075 buffers on
  995 nets, among them the moved gates' enables and ``bist_men``);
* puts ``sg13g2_dlygate4sd3_1`` cells after each sample, host, scan and
  reset input pad until its hold slack at both corners meets 0.08 ns
  (77 cells); left to timing repair, these paths stayed up to 2 ns short;
* repairs hold, legalizes, and repairs slew once more on legal cells,
  since legalization moved a hold delay cell 500 um from the SRAM address
  pin that it drives (0.84 ns against the pin's 0.6 ns);
* connects the supplies before the host output delay cells are held.

The implementation constraints cut only setup from the port inputs to
``core_clk``, add the scan modes' 0 ns hold on ``core_clk`` to them and to
the reset pins, and cut hold from ``scan_en`` and ``test_mode``. The
functional constraints cut the paths to ``scan_out``, which carries no data
with ``scan_en`` low. The scan modes keep their own 10 ns budgets on it.
``signoff run ... --only sdc,constrained,exceptions`` accepted this on the
routed database (34, 26 and 3 items passed).

3. Results
----------

The table gives the previous tree stage's database against the new one, at
placement parasitics. The hold figures include recovery and removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clock-pin slew, typical, worst
     - 572 ps (97 pins over 150 ps)
     - 136 ps (none)
   * - clock-pin slew, slow, worst
     - 577 ps (110 pins over 150 ps)
     - 149 ps (none)
   * - largest clock net fanout
     - 32 (42 nets over 8)
     - 8
   * - data-pin slew misses, slow, pads aside
     - 17, worst 4.79 ns (``u_fifo/_244_/GATE``)
     - none (``_244_/GATE`` 0.17 ns)
   * - ``bist_men`` load
     - 0.17 pF
     - 0.03 pF
   * - func setup, slow
     - -1.88 ns (``scan_out[0]``)
     - +0.378 ns
   * - func hold, slow and fast
     - -2.64 ns and -1.72 ns
     - +0.172 ns and +0.066 ns
   * - shift hold, slow and fast
     - not measured (-2.24 ns at sign-off)
     - +0.172 ns and +0.066 ns
   * - capture hold, slow and fast
     - not measured
     - +0.172 ns and +0.066 ns
   * - core clock insertion, func slow
     - 3.657 ns (244 sinks over 3.5 ns)
     - 3.770 ns (201 sinks over 3.5 ns)
   * - hold buffers
     - 3,437
     - 2,835
   * - supply pins on no net
     - 31,620 (12 at sign-off)
     - 0

The port registers of each clock stay close together at the slow corner:
3.13 to 3.19 ns for the sample port and 3.36 to 3.52 ns for the host port
(2.69 to 2.73 ns and 3.23 to 3.40 ns before), so the split buffers moved
them later but kept their spread.

4. Not checked
--------------

Nothing was routed or extracted. The clock split buffers add one stage to
the branches that they serve, so the latest sink moved 0.11 ns later at
placement parasitics, and the routed figure (3.25 ns before) must be
measured again against the specification's 3.5 ns. Sign-off's ``clocks``,
``electrical`` and ``slack`` checks were not run on this database, so the
routed slews, the BIST nets' routed load and the port register skew are
still to be judged.
