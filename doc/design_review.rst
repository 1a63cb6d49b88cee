=============================
Sundowner-CORR design review
=============================

The plan was reviewed against the requirements in two rounds, its later
changes (symbol FIFO, four-word CODE packets, six channels, the lost total)
in a third, and the change to eight channels with gated bank registers and
the first-period rule in a fourth. Every fault shown with a failing case is
listed below (DR, R2, R3 and R4 rows by round, F rows for faults found after
the RTL freeze) with its severity, its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After reset every channel is off and the bank-group and packet-unit
       gates are shut. With each enable taken from a register inside its own
       gated unit, a write of an on bit never opens the bank group and a
       received byte never opens the packet unit, so the chip cannot be
       configured.
     - high
     - Each enable flop takes one OR of wake bits that stay clocked while its
       gate is shut, and the enable budget runs from the source register to
       the root-clocked flop.
     - ``+test=wake``
   * - DR-2
     - An off channel with a zero code rate never reaches an epoch, so
       settings applied at the epoch never start it. A running channel whose
       epoch falls between the writes of one loop update runs a period with
       half of the update.
     - high
     - Writes to an off channel take effect at once and ON starts the NCOs at
       the written phases. A running channel stages writes, and a commit
       applies them at the next epoch.
     - ``+test=commit`` (commit against the epoch), first dumps of every run
       against the reference model
   * - DR-3
     - Inferred fine gates map to ``sg13g2_lgcp_1``, which has no test
       enable. In shift a gate whose enable comes from shifting flops drops
       edges, and the chain behind it loses bits.
     - high
     - Every gate is ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``, through
       the wrapper or reconnected by the synthesis script.
     - CI scan check, scan shift script on the final netlist
   * - DR-4
     - ``host_rst_n`` in the middle of a code load clears the host side
       alone, and the core-side decoder writes the following packets into
       the banks as code. A cut transmit packet leaves without its header,
       and ``core_rst_n`` alone fails the same way in reverse.
     - high
     - Every packet carries SYNC, type, length and CRC, the decoder hunts for
       SYNC after a reset or error, the link reset clears the decoder and
       builder, and a status packet follows every reset.
     - ``+test=resets``, ``+test=reset_phase``
   * - DR-5
     - BIST started while channels track holds the banks for about 5,120
       cycles, longer than any engine's code look-ahead, and leaves the codes
       at zero while the channels go on dumping.
     - high
     - BIST start is refused unless every channel is off and no code write is
       pending, and code memory is marked invalid until it is reloaded.
     - ``+test=bist``, BIST script on the final netlist (pass, and a fail
       with a stuck-bit model)
   * - DR-6
     - At a secondary-code boundary an engine's primary and secondary grants
       can land in one cycle, and the AND-OR select merges the two words.
       The last word of a code holds only L mod 32 chips, so a 32-chip
       look-ahead does not hold at the wrap.
     - medium
     - One request in flight per engine, secondary words fetched a period
       ahead, the fetch kept 32 chips ahead through the wrap, and a code rate
       below 0.25 chip per sample.
     - ``+test=contention``
   * - DR-7
     - In shift the bank-group gate is open through ``SCE`` while the macro
       enables come from shifting flops, so macros are accessed and
       ``A_BIST_EN`` changes next to an access. Capture takes unknown macro
       outputs, and an asynchronous reset of the address registers moves
       ``A_ADDR`` during a write.
     - medium
     - The SRAM wrapper holds the enables low in test mode, the capture
       registers get a test bypass, ``A_CLK`` and ``A_BIST_CLK`` share a net,
       and the macro input registers have no asynchronous reset.
     - chip-select count script, scan shift script (capture cycle),
       ``+test=reset_phase`` (core reset around a code write)
   * - DR-8
     - Every output pad's ``max_capacitance`` (2.6 pF at most) is below the
       10 pF host load, and the 4 mA pad needs 14 ns for an edge into 10 pF.
     - medium
     - ``sg13g2_IOPadOut30mA`` on every output, with each pad pin listed as a
       macro pin held to its tables.
     - sign-off timing (electrical checks and output budgets) in every mode
   * - DR-9
     - Five macros, two pin channels and halos need about 1,200 um, more than
       half of the core. The request from a corner engine to the far stack
       is 3.1 mm, and the SRAM hold reaches 1.38 ns.
     - medium
     - A memory region 1.2 mm tall, channels sized from track counts, a
       request budget of 3.1 mm and the corrected hold figure.
     - floorplan and scan target script, sign-off timing (request, crossbar
       and SRAM hold slacks)
   * - DR-10
     - Power over the whole workload averages about 0.58 of full load, so a
       pass at 1.6% would allow 3.4% at 1.25 times full load.
     - medium
     - The sign-off power run reads the full-load window between the
       workload's markers, at the slow corner.
     - sign-off power and IR run
   * - DR-11
     - A per-channel rate over the whole run counts idle time and never
       reaches 40.92 Msps. Codes shorter than eight words miss banks, and
       very short codes overrun the host link.
     - medium
     - Integrated samples are divided by each channel's on time, with
       256-chip codes at a rate that fills about half of the link.
     - ``+test=workload`` (``bench_sample_msps`` at least 40.9, no dump lost)
   * - R2-1
     - The host has sent two symbols of a byte when ``core_rst_n`` alone is
       pulsed. The two symbols stay in the host side, every later byte joins
       halves of two sent bytes, and a hunt at one offset never finds SYNC
       again.
     - high
     - The receive FIFO carries symbols, and the decoder hunts for SYNC at
       every symbol offset and takes the byte boundary from the match.
     - ``+test=reset_phase`` (core reset in the middle of a receive byte),
       ``+test=packets`` (SYNC at each offset)
   * - R2-2
     - ``host_rx_ready`` leaves on ``host_tx_clk``, over 4.1 ns after
       ``host_clk``, so a host that waits for ready before each symbol cannot
       turn round within a host period, and symbols are taken twice or lost.
     - high
     - Valid alone marks a transfer, and ready is a stop request with a
       16-symbol allowance that the receive FIFO keeps room for.
     - the host model of every run (16 symbols after ready falls), sign-off
       timing of ``host_rx_ready`` on ``host_tx_clk``
   * - R2-3
     - Each dump is taken at its own channel's epoch, so its code phase is
       always near zero, and only packet arrival relates one channel to
       another. Arrival can differ by 10 us, or 3 km of range.
     - high
     - One 32-bit sample counter, shared by all channels, is copied into
       every dump as sample_time.
     - sample_time checked against the reference model in every run,
       ``+test=workload``
   * - R2-4
     - A commit pending at an epoch copies a staged set to which the next
       update has already written its carrier but not its code rate. Writes
       to an off channel bypassed the staged set, so a later commit also
       copied stale staged values into the running channel.
     - high
     - Writes to an off channel go to both sets, staged writes and a second
       commit are refused while a commit is pending, and a stop reloads the
       staged set from the active set.
     - ``+test=commit``
   * - R2-5
     - The macro input registers have no reset and sit behind the bank-group
       gate, which nothing opens during or after reset, so a bank can start
       with ``A_BIST_EN`` and ``A_BIST_MEN`` high. The first code write opens
       the gate into an unrequested access, without the idle cycle that the
       macro needs after ``A_BIST_EN`` changes.
     - medium
     - The bank-group gate is held open during core reset and for 8 cycles
       after it, with every enable low and no grant.
     - four-state reset script, chip-select count script, sign-off
       gate-level runs from random and all-ones starts
   * - R2-6
     - All dump buffers are full after ``host_rst_n``. While channel 3's
       packet is being built, channel 3 reaches its next epoch and overwrites
       its only buffer, so the packet mixes sums of two periods under a valid
       CRC.
     - medium
     - The buffer stays locked until the last byte of its packet has been
       built, and a dump that arrives meanwhile is discarded and counted as
       lost.
     - ``+test=overflow`` (epochs during the channel's own packet),
       ``+test=resets``
   * - R3-1
     - At six channels four channels are two thirds of the engines, so four-channel power is at least 66.7% of full load whatever the idle share, against the 60% target.
     - high
     - Eight channels give 57.5% at a 15% idle share, so ``CHANNELS`` is 8 and the outline was derived again (a 2,312.64 x 2,313.36 um core in a 3,115 x 3,115 um die).
     - power script of the three loads: closed, 57.1% measured on the first release run's final netlist (runs/release.rst), 57.9% on the second's (runs/release2.rst), 58.0% on the fifth's (runs/release5.rst), 58.7% on the sixth's (runs/release6.rst), 58.7% on the seventh's (runs/release7.rst), 59.4% on the eighth's (runs/release8.rst), where the balanced clock tree's added cells raised full-load power by 3.0 mW, 59.3% on the ninth's (runs/release9.rst), 59.3% on the tenth's (runs/release10.rst), and 59.2% on the eleventh's (runs/release11.rst)
   * - R3-2
     - The interface said eight channels while the core was built with six, so a WRITE to channel 6 was accepted by one document and refused by the other.
     - medium
     - Both documents give ``CHANNELS`` (8 in this chip), and STATUS byte 11 reports the count.
     - ``+test=packets`` (WRITE to channel ``CHANNELS``)
   * - R3-3
     - A stop written with COMMIT = 1 while a commit is pending read as refusal 5, so the channel kept running.
     - medium
     - Refusal 5 applies to CONTROL only with ON = 1 and COMMIT = 1.
     - ``+test=commit``
   * - R3-4
     - A stop and the epoch that applies a pending commit can meet, and the documented outcome held for one order only.
     - medium
     - The order is free and both outcomes are stated; the host writes the staged registers again before the next start.
     - ``+test=commit`` (stop swept around the epoch)
   * - R3-5
     - The receive stop allowance left out the second symbol that the host launches before it sees ready low through the pads, so a host that kept to the rule could lose a symbol.
     - medium
     - Ready falls with 22 of 32 entries free.
     - ``+test=packets`` (16 symbols after ready falls)
   * - R3-6
     - The specification still gave CODE packets of up to 31 words and a 1,020-symbol buffer.
     - medium
     - The specification gives four words, 39 bytes and a 256-symbol ring.
     - ``+test=packets`` (five-word CODE is a format error)
   * - R3-7
     - A measurement packet cut by a reset and resent could add its lost count twice to STATUS byte 10.
     - low
     - The count is added only when the buffer is released after the last byte of its packet.
     - ``+test=resets``, ``+test=overflow``
   * - R3-8
     - The outline was derived from the synthesized cells without scan flops and buffers, so the placed utilization lies above 52%.
     - low
     - The outline is derived from the standard-cell area at floorplan, scan flops included, at eight channels (51.98% at floorplan).
     - utilization script
   * - R4-1
     - The plan named only the capture, crossbar and write registers as gated. Read that way, macro inputs behind a fine gate that stays shut through the reset hold keep their power-up state, and the first code write opens the group into an unrequested access.
     - medium
     - The specification states every bank register's enable: the macro input registers also load in every cycle of the core reset hold.
     - four-state reset script, chip-select script
   * - R4-2
     - With the capture register loaded only after a read, an owner tag left set would reload a stale word into the lane in every cycle and hold the bank-group wake bit.
     - medium
     - Grant and owner registers load while they or the stage before them hold a set bit, so tags fall one cycle after the word. Stated in the specification.
     - ``+test=wake``, ``+test=contention``
   * - R4-3
     - A fine-gate enable taken from the grant at a gate near the root loses most of the insertion delay and misses by about 1.5 ns; the insertion check named only the SRAM clock pins.
     - medium
     - The enable is the arbiter's winner (budget row added), and insertion is measured to every sink. The first routed layout's bank capture registers behind their fine gates reached 4.04 ns at the slow corner, so the core clock is now a designed tree of trunks, ribs and taps with the fine gates at their sinks and delay at early taps (runs/clock_tree.rst), with tap arrivals of 2.80 to 3.29 ns at the tree stage. Extracted, the first release run read 3.195 ns at the slow corner with 92 trunk nets open and no RC corners (runs/release.rst). With every trunk net whole and the slow corner at maximum RC, the second release run reads 3.990 ns at the slow corner, 2.745 ns typical and 1.976 ns fast, which misses 3.5 ns at the slow corner, with a spread below the taps of 1.317 ns against the 0.5 ns skew budget (runs/release2.rst). Its latest sinks sat behind clock wires that went round bank 7; with no clock wire across an SRAM (runs/clock_tree.rst, Clock tree clear of the SRAMs) the third release run reads 3.479 ns at the slow corner, 2.276 ns typical and 1.570 ns fast, which meets 3.5 ns by 21 ps; the spread of 0.711 ns stays open (runs/release3.rst). The fifth release run reads 3.362 ns at the slow corner with a spread of 0.644 ns (runs/release5.rst), and the sixth 3.457 ns, 2.289 ns typical and 1.596 ns fast, with a spread of 0.717 ns, and sign-off's slack passes on every enable (runs/release6.rst). The seventh reads 3.374 ns at the slow corner, 2.217 ns typical and 1.526 ns fast, with a spread of 0.611 ns, and ends in SIGNOFF PASS (runs/release7.rst). With the walk-down balance and an SRAM lead of 0.05 ns (runs/clock_tree.rst, Seventh attempt) the eighth reads 3.381 ns at the slow corner, 2.220 ns typical and 1.526 ns fast, with a spread of 0.381 ns, within the 0.5 ns budget, and ends in SIGNOFF PASS with every project script passing (runs/release8.rst). The ninth, with the same tree stage, reads 3.478 ns at the slow corner, 2.299 ns typical and 1.593 ns fast, with a spread of 0.470 ns, since the routed wire into the first delay cell of the latest tap branch came out slower, and ends in SIGNOFF PASS with every project script passing (runs/release9.rst). The tenth, with weak drivers sized at the tree stage and the same tree balance, reads 3.442 ns at the slow corner, 2.259 ns typical and 1.559 ns fast, with a spread of 0.423 ns, and ends in SIGNOFF PASS with every project script passing (runs/release10.rst). The eleventh, with the pin pass at the tree stage and the same tree balance, reads 3.318 ns at the slow corner, 2.163 ns typical and 1.506 ns fast, with a spread of 0.319 ns, and ends in SIGNOFF PASS with every project script passing (runs/release11.rst).
     - clock insertion script (insertion within 3.5 ns and spread within 0.5 ns: passes), sign-off ``slack`` on the enables (passes)
   * - R4-4
     - A ``host_rst_n`` after a packet's last byte entered the transmit FIFO cuts a packet whose dump buffer is already released, so it is not sent again, while the interface said that it is.
     - medium
     - The interface states the window (up to nine bytes, 0.36 us) and that such a packet is not sent again or counted. No RTL change.
     - ``+test=resets`` (host reset in a packet's head and in its last bytes)
   * - R4-5
     - Whether an epoch in the first cycles after ON ends a period depends on fetch timing that the pins do not show.
     - medium
     - The interface states that either outcome can be seen and how the host tells them apart (FIRST, sample_time, sample_count).
     - ``+test=commit`` (staggered first epochs)
   * - R4-6
     - Five start-up fetches under contention take about 75 cycles, over the stated 64-cycle start limit.
     - low
     - The limit is 80 core cycles, derived from five fetches of 14 cycles and the gate's wake latency.
     - bench start-limit check
   * - R4-7
     - A commit taking effect at an epoch ahead of integration, given its own clause, can never happen, since its WRITE ends at least 101 cycles after the ON write.
     - low
     - The clause was replaced by that reasoning and the RTL branch for it removed.
     - review only
   * - R4-8
     - In ``+test=contention`` the link keeps only about 40% of the dumps of eight channels at 65-chip codes, so STARVED is seen on few periods.
     - medium
     - The run uses 193-chip codes (18.9 us periods), so every dump reaches the host and no loss is allowed.
     - ``+test=contention``
   * - R4-9
     - The throughput figure of 40.9 Msps allows a 0.05% shortfall, which start-up and stop losses of a short run exceed even for a perfect engine.
     - low
     - The figure stays as a summary, and every kept dump of the workload run is also checked on its own. The bench places the dump on its log of driven samples, at the offset where those samples give the dump's sums, and its sample_count must equal the samples that the sample port delivered between its epoch and the previous one. A first period may leave out only the samples before integration began, which must lie within 82 core cycles of sample 0 (the 80-cycle start limit and two cycles for the crossing). A dump that no offset within 16 samples fits fails, and its count is added to that of the next placed dump. In the bench group of ``signoff run signoff/sundowner.toml`` all 31 kept dumps pass, at 40.922 Msps. A copy of the channel RTL that skips one sample after the first epoch fails the check on the second dump of every channel while the figure reads 40.904, and a copy of the sample port that drops one sample before the counter fails it on every channel while the figure reads 40.922.
     - ``+test=workload`` (sample port count of every kept dump, and ``bench_sample_msps``)
   * - R4-10
     - The floorplan text and wire figures still described six engines and the smaller outline.
     - low
     - Text and budget rows updated for the eight-channel outline (all still pass).
     - review only
   * - F-1
     - A stop that takes effect in the core cycle of the epoch that applies a pending commit reloaded the staged set from the old active values while the active set took the committed ones, where the interface says that a stop reloads the staged set from the active set. A restart without new writes and a second commit then brought the old values back.
     - low
     - A staged register that the active set loads in that cycle keeps its value, so both sets end with the committed values. The reference model also reloads its staged set at every stop, which it did not before.
     - model test ``test_stop_reloads_staged_set`` (the stop after the epoch), and the bench step ``stop_at_commit_epoch`` of ``+test=commit``, which sweeps the stop from about five core cycles before the epoch's cycle to five after it, restarts without new writes and commits again. It failed on the RTL before the fix (six dumps with the replaced set) and passes after it.
   * - F-2
     - ``smp_rst_n`` and ``host_rst_n`` cleared the core side of their crossings asynchronously, while registers that only the core reset clears read those registers: the sample counter and every engine read ``sample_valid``, the command unit and the wake flops read the command strobe, and the channels, the lost total and the core reasons read the builder. A reset in mid-cycle could let some of them take a sample or a command and others not, so that dumps carried phases a sample away from sample_time, or a CODE packet was executed in part.
     - high
     - The core takes both pins through a two-flop synchronizer on assertion too and clears the sample and link registers synchronously. The core-side FIFO pointers get synchronous clears, and the sample broadcast, ``rx_valid`` and ``tx_ready`` are held low while the synchronizer's flag is low (runs/reset_domains.rst).
     - reset domain script (``make reset-domain``). It failed on the RTL before the fix, which its selftest patch restores (strobes changed between edges 109 times, 20 of 21 dump pairs differed, 6 of 6 CODE trials executed in part) and passes after it. ``--selftest`` runs it on the reverse of the fix with the command unit's address and data registers on the undelayed strobe, where 6 of 6 CONTROL trials write the previous data (179 failures), and on that split alone, which passes.
