RTL freeze
==========

The RTL is frozen at commit 3d9ee40, the last change to ``rtl/``. Later RTL
changes need a reason from a report, a review or a failing test, and each is
recorded here with that reason.

Changes before the freeze
-------------------------

The first full pass at six channels called for the changes below, each
reviewed in the fourth round of the design review.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 09d054f
     - ``CHANNELS`` = 8; read capture, crossbar lane and write registers
       loaded only with a word
     - four-channel power target (run record of the eight-channel build)
   * - f5dfc1c
     - an epoch ahead of the first integrated sample ends no period
     - ``+test=commit +seed=7``, second period short by 5 samples
   * - aab9c1c
     - macro input, grant and owner registers of each bank loaded only
       around an access
     - four-channel share at 60.0% on the first eight-channel tree
   * - 3d9ee40
     - the dead commit branch at an early epoch removed
     - design review R4-7, and the only RTL line that coverage missed

Verification at the freeze
--------------------------

``signoff run --only lock,design,bench,coverage,mutants`` passed on the frozen
RTL with the testbench of commit 7a8fd4a: 16 of 16 bench items, 99.81% of
lines and 99.83% of branches, 27 of 30 mutants caught in the full draw and 20
of 20 in the control draw. The three survivors are listed in
``signoff/pending`` with the reason that each cannot be seen at the ports.

Changes after the freeze
------------------------

The changes below were made after the freeze, each for the reason given.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 48e0ebc
     - wipe-off registers hold bits 4 to 1, and bit 0 of ``inphase`` and
       ``quadrature`` is tied to 1
     - sign-off ``rtl`` on the eight-channel layout: "3072 of 13296
       registers' next states differ from the RTL, every difference through
       16 registers of the RTL with no partner (inphase[0] and quadrature[0]
       of each engine)"
   * - 91b44f2
     - a stop in the cycle of the epoch that applies a commit leaves the
       staged registers that the active set loads in that cycle unchanged
     - staged set reloaded from the old active values against the write
       rules of the interface specification (section 6.2), design review F-1
   * - f7b0685
     - each bank's ``grant`` and macro-input registers (``men_q``,
       ``wen_q``, ``ren_q``, ``addr_q``) load on the OR of the eligible
       requests, ahead of the arbiter, in place of the OR of its grants;
       the round-robin arbiter grants one requester whenever any is
       eligible, so the two are equal
     - the pin-side routed database read before the ECO (Read capture
       registers on the pin side): "bank[5].u_bank/
       _455_/GATE (sg13g2_slgcp_1) 10.29 10.77 -0.48 (VIOLATED)", the
       enable of the fine gate of those registers, from the bank reset hold
       through the arbiter
   * - 76bcd7d
     - the core takes ``smp_rst_n`` and ``host_rst_n`` through a two-flop
       synchronizer on assertion as well as release, and clears the sample
       and link registers synchronously, with synchronous clears of the
       core-side FIFO pointers and the sample broadcast, ``rx_valid`` and
       ``tx_ready`` held low while the flag is low
     - sample and link registers cleared in mid-cycle fed registers that
       only the core reset clears (runs/reset_domains.rst, design review
       F-2); the reset domain script failed on the earlier RTL

After both changes ``signoff run --only lock,design,bench`` passed 16 of 16
bench items, and the model tests passed. Synthesis gives 77,147 cells and
3,508,909 um2 against 76,723 cells and 3,503,988 um2 at the freeze. Each
carrier NCO keeps its 40 flops, since bit 0 had no flop before either, and
each ``channel_regs`` grows from 769 to 816 cells for the reload select. The
staged registers keep their clock gates. Coverage and mutants were not run
again.

Sign-off ``rtl`` was run against the final layout built from the frozen RTL,
which was not rebuilt. With the RTL of 48e0ebc every register is proved, so
the wipe-off registers no longer need a retimed list. With both changes the
staged registers differ, as expected of a layout older than the fix, and the
layout must be rebuilt before the check can pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - Registers' next states
     - Verdict
   * - 48e0ebc
     - 13288 of 13288 proved equal
     - fail, only because the pending row for ``rtl`` no longer matches
   * - 52374a8
     - 616 of 13288 differ (``staged_freq``, ``staged_rate`` and
       ``staged_spacing`` of every engine)
     - open under that pending row

Fine gate enables ahead of the arbiter
--------------------------------------

The change of commit f7b0685 was judged at global route in a scratch build
of the whole flow (four threads, global route at eight), against the
pin-side scratch build of commit 3321962, which has the same flow. Timing
with global-route parasitics, slow corner, functional SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3321962
     - f7b0685
   * - worst fine gate enable slack over the nine banks
     - +0.188 ns (bank 5)
     - +2.886 ns (bank 2)
   * - worst ``sec_chip_held`` setup slack
     - +0.16 ns
     - +0.06 ns
   * - setup WNS / TNS
     - +0.154 / 0 ns
     - -0.138 / -0.30 ns
   * - synthesized area
     - 3,508,909 um2
     - 3,507,058 um2
   * - global route overflow, usage
     - 0, 19.91%
     - 0, 18.36%

The new worst paths at global route are recovery paths of the root gates'
enable registers in the clock-control cluster (``chan_enable[1]``
-0.14 ns): the core reset reaches them from the reset synchronizer through
six 1x buffers that placement repair strung over about 2 mm (4.5 ns), and
the cluster's clock arrives 2.5 ns before the synchronizer's. The same
paths met in the 3321962 build; the placement moved. Neither build was
routed. ``signoff run --only lock,design,bench`` passed 3 of 3 with the
change (16 bench items within). Not yet run: coverage, mutants, the layout
and sign-off ``rtl`` and ``equiv``.

The same scratch tried a second change, with the late epoch choosing
between two selects of the secondary-chip word at the end, in place of
choosing the select: synthesis merged the two selects again, and channel
1's ``sec_chip_held`` path still ran from the epoch through ten cells
(-0.06 ns at global route). That change was not kept. Its netlist also
ended the middle scan chain on a root gate's branch with no flop with a
reset (FLW-0926), which the scan script of commit f7b0685 now handles by
moving the chain's last 46 flops to the start of the next chain.

Outline
-------

The outline follows from the eight-channel netlist at floorplan, scan flops
included: 1.430 mm2 of standard cells and 1.351 mm2 of SRAM at 52% give a
core of 2,312.64 x 2,313.36 um and a die of 3,115 x 3,115 um (51.98% at
floorplan, 53.4% after placement).
