Reset domains
=============

Cause
-----

``smp_rst_n`` and ``host_rst_n`` cleared the core side of their crossings
through reset synchronizers that asserted at once (``rst_core_smp_n`` and
``rst_core_host_n``). The registers that those resets cleared in the core
are read by registers that only the core reset clears:

- ``sample_valid`` and ``sample`` of the sample port, read by the sample
  counter and by every engine (``accept = sample_valid & running & on``);
- the decoder's ``command_valid``, read by the command unit and by the wake
  flops of the packet unit;
- the symbol buffer's ``input_valid``, read by its write pointer;
- the builder's state, ``status_kind`` and ``channel``, read by each
  channel's ``dump_full``, the lost total and the CORE_RESET and BIST_DONE
  reasons.

A pin that falls in mid-cycle clears these registers at no defined point of
the core clock, and on the routed chip the change reaches some loads before
the next edge and others after it. A sample can then be taken by an engine
and not by the counter, so that every later dump of that channel carries a
phase one sample away from its sample_time, and a command can be taken by
part of the command unit, so that a CODE packet is executed in part. A
zero-delay simulation of the outputs does not show this, because there the
clear reaches every load at once.

Fix
---

The core takes ``smp_rst_n`` and ``host_rst_n`` through a two-flop
synchronizer on assertion as well as release (``smp_open`` and
``link_open`` in ``rtl/clock_reset.v``, cleared by the core reset alone).
Every core register that the sample or link reset cleared is now cleared by
the core reset asynchronously and by its flag synchronously, so that no core
register changes between edges except on a core reset. The sample and host
domains still clear at once from their pins.

The far side of each FIFO is therefore cleared a few core cycles before the
core side, and in those cycles the write or read pointer seen through the
core's synchronizer can mix old and new bits. The core-side pointers get
synchronous clears (``read_clear``, ``write_clear`` in
``rtl/async_fifo.v``), and the sample broadcast, ``rx_valid`` and
``tx_ready`` are held low while the flag is low, so that nothing read from a
half-cleared pointer reaches the engines or the packet unit. The flag is not
later than that pointer, since the pin reaches the flag's first stage before
it has passed the far side's reset synchronizer and reset tree. The packet
unit's gated clock delivers the link clears, since the LINK_RESET reason
that the flag sets wakes it. The core has cleared its part within six core
cycles (52.2 ns) of the pin, inside the 200 ns minimum reset length
(doc/spec.rst, Resets).

Test
----

``scripts/reset_domain_sim.py`` (``make reset-domain``, Verilator, on the
RTL) watches 27 core strobes, among them ``sample_valid``, ``sample``,
``command_valid`` and its fields, the builder's outputs, the reasons and the
host port's ``rx_valid``, ``rx_nonempty`` and ``tx_ready``, and fails on any
change between rising core clock edges while ``core_rst_n`` is high. It
asserts ``smp_rst_n`` for 200 ns at 12 offsets from 0.050 to 8.645 ns into a
core cycle in which ``sample_valid`` is high, while channels 0 and 1 track
the same samples. Channel 1's sample bus is a copy that follows a change
made between edges only after the next edge, as a far load would, and the
dumps of the two channels are compared with each other and with their
sample_time. It asserts ``host_rst_n`` in the command cycle of 6 CODE
packets and 6 CONTROL writes, with the command unit seeing the strobe the
same way, and judges each command whole or not at all from status packets
and dumps.

A register write cut in part does not always show in the ON bit or the
dumps, since a write phase that takes the previous channel, index or data
leaves channel 2 off. Each CONTROL trial therefore follows a write of
CODE_FRAC to channel 5, with bit 0 set and a new value in every trial, so
that the command unit holds another channel, index and value when the
trial's write arrives. Before the trial and after its status packet the
testbench copies every register of each channel's ``u_regs`` and the
command unit's ``write_phase``, ``write_channel``, ``cfg_addr`` and
``cfg_data``, and it records every ``cfg_wr`` pulse in between. A trial
passes in two cases only. Either nothing changed and no pulse was seen,
with channel 2 off, or channel 2's ``on`` and ``on_delayed`` alone changed,
the command unit holds CONTROL 1 of channel 2 and exactly that pulse was
seen, with channel 2 on. Any other outcome counts the trial as executed in
part. Channel 2 runs once before the trials, so that a start loads nothing
from its staged set and the ON bit is the only register that a start
changes.

``--selftest`` runs the same simulation on the RTL with
``tests/patches/reset_domain_async.patch``, the reverse of the fix, which
restores the earlier RTL file for file. With that patch alone every CONTROL
trial was still executed whole, because the late copy reaches the whole
command unit. The selftest therefore also applies
``tests/patches/command_strobe_split.patch``, which gives ``cfg_addr`` and
``cfg_data`` their own branch of the decoder's strobe, so that the late
copy reaches only the write phase and ``write_channel``. There each of the
6 CONTROL trials wrote CODE_FRAC of channel 2 with the value of the write
before it, and the selftest requires the snapshot's and the write monitor's
report of this. The selftest also runs the split on the fixed RTL, which
passes with the figures of the main run, since there no strobe changes
between edges and the late copy is never taken.

.. code-block:: text

   before (selftest patches, asynchronous clears and split command strobe)
   RESULT nets 27 changes 76904 between_edges 109 smp_resets 12 skew_holds 13 dump_pairs 21 (differing 20, off sample_time 20) code_trials 6 (written 0, not 0, in part 6) command_skew_holds 12 write_trials 6 (executed 0, not 0, in part 6) measurements 59 link_errors 0 failures 179
   FAIL edge u_packet_unit.command_valid changed at 4313.636 ns, 0.050 ns after the core clock edge
   FAIL code trial 0: CODE_VALID 1 but the slot lacks the new code, so the packet was executed in part
   FAIL write trial 0: cfg_wr 00000100 wrote register 05 with 3c5a9601, not CONTROL 1 of channel 2
   FAIL write trial 0: channel 2 code_frac went from 00000000 to 3c5a9601, expected 00000000
   FAIL write trial 0: command unit write_channel went from 00000005 to 00000002, expected 00000005
   FAIL write trial 0: channel 2 is off with 1 register writes seen, expected 0

   after (fixed RTL of commit e416f8a)
   RESULT nets 27 changes 82087 between_edges 0 smp_resets 12 skew_holds 0 dump_pairs 14 (differing 0, off sample_time 0) code_trials 6 (written 6, not 0, in part 0) command_skew_holds 0 write_trials 6 (executed 6, not 0, in part 0) measurements 52 link_errors 0 failures 0
   RESET_DOMAIN PASS

The figures of both runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - watched strobe changes between core edges
     - 109
     - 0
   * - late copies taken by channel 1 and the command unit
     - 13 and 12
     - 0 and 0
   * - dump pairs of channels 0 and 1 that differ
     - 20 of 21
     - 0 of 14
   * - dumps off their sample_time
     - 20
     - 0
   * - CODE trials executed in part
     - 6 of 6
     - 0 of 6
   * - CONTROL trials executed in part
     - 6 of 6
     - 0 of 6
   * - CONTROL trials executed whole
     - 0 of 6
     - 6 of 6

On the fix, sign-off's ``bench`` passed 17 of 17 items, ``coverage`` 3 of
3 and ``mutants`` 2 of 2, with the four survivors of ``signoff/pending``
and no new one (``signoff run --only design,bench`` and ``--only
coverage,mutants`` at commit 76bcd7d). The four-state reset and chip-select
simulations passed on the RTL. The layout was rebuilt in the eleventh
release run (runs/release11.rst).

Not checked
-----------

- The ON bit and dump check of the CONTROL trials has still not been seen
  to fail. Every partial write tried leaves channel 2 off with no dump, and
  only the snapshot and the write monitor report it.
- The selftest plants one split of the command unit. Two others were run
  once on the asynchronous clears and were not added. With
  ``write_channel`` also on the decoder's branch, each trial repeated the
  write before it exactly, which the write monitor alone reported (6 of 6
  trials in part, no snapshot difference). With the write phase alone on
  that branch, no write was made and the command unit's three write
  registers alone reported it (6 of 6 trials in part).
- The trials write CONTROL of channel 2 only. A host reset in the command
  cycle of a staged or start register write is not tried, and the snapshot
  does not cover the code writer or the engines' datapath.
- In the main run each skew model delays one whole load group by one edge.
  Bits of one engine that disagree, a clear that arrives early, and the
  paths from ``input_valid`` to the write pointer and from the builder to
  ``dump_full`` and the reasons are covered by the edge monitor alone.
- The edge monitor sees only the 27 nets, and only where they change. On the
  earlier RTL ``rx_valid``, ``rx_nonempty`` and ``input_valid`` were never
  caught between edges, because the packet's symbols had been taken before
  the reset. It fails if a watched net never changes at all.
- The simulation is two-state with no delays. An offset of 0 ns is not
  tried, since it is a race there. The order of the flag and the far-side
  pointer in the cycles after the pin falls is argued above, not simulated.
- The script runs on the RTL only, since it reaches the nets and the
  snapshot's registers by their RTL names.
