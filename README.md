# Sundowner-CORR

Sundowner-CORR is an eight-channel Galileo E1 and GPS L1C correlator chip on
IHP SG13G2. Two-bit I and Q samples from an L1 front end enter on the west
pads at 40.92 Msps, each channel engine wipes off the carrier and correlates
against early, prompt and late pilot replicas and a prompt data replica read
from nine 512x64 SRAMs, and a host processor on the east pads configures the
chip and receives one measurement packet per code period. The core runs at
115 MHz. The chip is one flat level, `sundowner`, with a 64-pad ring on a
3,115 um die.

![Placed cells and macros of the hand-off layout](runs/layout.png)

The picture shows the eleventh release run's placed cells by unit. The
eight channel engines have their own colours, code fetch is brown, the
packet unit olive, and the clock tree, BIST and other shared logic grey.
The nine SRAMs sit in the north, inside the pad ring. The supply grid and
the fill are left out (`make picture`, run afterwards in the run's clone).
The brown clusters at the channel mouths are the SRAM input trees.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. The release figures come from the eleventh
release run (`runs/release11.rst`). It was one `make signoff
SIGNOFF_FLAGS=--record THREADS=12` in a fresh clone of commit e416f8a on an
empty build folder, started at 18:55:55 UTC. Sign-off's verdict:

    SIGNOFF PASS sundowner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

`make signoff` exited with status 0 after 3 h 30 min 37 s: sign-off passed
and every project script passed. `--record` wrote the run's figures into
`runs/signoff.csv`. The lock check had no lock beside the clone to compare
and was not applicable in the run; run afterwards in the same clone with
the lock beside it (`signoff run signoff/sundowner.toml --only lock`), it
passed 2 of 2 items.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode and corner | 8.695 ns, WNS >= 0 | met: slack passes 63 of 63 items; func +0.726 ns slow, +2.427 typical, +2.955 fast; shift and capture +1.763 slow (TNS 0 everywhere); before the ECO +0.843 ns slow, TNS 0 | eleventh release, `signoff` slack and ECO report |
| hold, every mode and corner | >= 0 | met: func +0.199 ns slow, +0.125 typical, +0.021 fast (output `host_tx_valid`; +0.052 inside the core); shift and capture +0.052 fast | eleventh release, `signoff` slack |
| slew, capacitance, fanout | no miss | met: electrical 28 of 28 items | eleventh release, `signoff` electrical |
| clock slew at the typical corner | <= 150 ps | met: 117.2 ps, clocks 21 of 21 items | eleventh release, `signoff` clocks |
| port skew | <= 1.2 ns | met: 0.372 ns | eleventh release, `signoff` clocks |
| port timing at the pins | WNS >= 0 in every mode | met on every interface; worst hold +0.021 ns (host transmit, fast), worst setup +2.584 ns (resets, slow) | eleventh release, port slack script (`make port-slack`, run afterwards in the same clone) |
| core clock insertion from the pad | <= 3.5 ns | 3.318 ns slow (maximum RC), 2.163 ns typical, 1.506 ns fast, extracted, every mode: met, 182 ps under (3.442 ns in the tenth run) | eleventh release, clock insertion script |
| arrival spread below the taps | 0.5 ns skew budget | 0.319 ns slow, 0.238 typical, 0.205 fast, every mode: met (0.423 ns slow in the tenth run) | eleventh release, clock insertion script |
| idle standard-cell power | <= 15% of full load | 9.9% (3.904 of 39.250 mW) | eleventh release, power script |
| four-channel standard-cell power | <= 60% of full load | 59.2% (23.250 of 39.250 mW) | eleventh release, power script |
| static IR drop at 1.25 times full load | <= 2% per rail | VDD 1.11%, VSS 0.45% at the pads; `signoff` ir passes (5.11 mV, 0.47%) | eleventh release, IR script and `signoff` ir |
| flops behind clock gates | >= 95% | 97.82% (12,988 of 13,278) | eleventh release, gated-flop script |
| memory BIST, chip selects, reset, scan shift on the final netlist | pass | pass: BIST, chip selects and reset, three chains of 4,426 flops with 0 mismatches (Verilator, no delays) | eleventh release, own scripts |
| resets split no sample and no command | pass | pass on the RTL: 12 sample resets across a core cycle, 6 CODE and 6 CONTROL host resets, 0 failures; the asynchronous clears fail it (155 failures) | eleventh release, reset domain script and its self-test; at commit 787e6bb the CONTROL trials also compare every channel's registers, and the self-test's split command strobe fails all 6 (179 failures) |
| TopMetal2 spacing (TM2.bR) | none | 0 | eleventh release |
| per-channel throughput `bench_sample_msps` | >= 40.9 Msps | 40.922 | eleventh release, power script's bench run |
| starting core utilization | 52% | 52.09% at floorplan | eleventh release, utilization script |
| global route | no overflow | none (9.43 m of wire) | eleventh release, global route |
| detailed route | no marker | 0 at the routing stage (59 min 39 s on twelve threads) and after the ECO | eleventh release, routing stage, ECO and `signoff` routing (5 of 5) |
| DRC and LVS | clean | DRC passes (3 of 3); LVS passes (21 of 21 items) | eleventh release, `signoff` drc and lvs |
| mutants caught | 26 of 30, 14 of 20 control | passes (93.3% and 90.0%) with four survivors, each in `signoff/pending` | eleventh release, `signoff` mutants |
| RTL coverage | 90% lines and branches | 99.82% lines, 99.84% branches | eleventh release, `signoff` coverage |
| die area | <= 9,703,225 um2 | 9,703,225 um2 (3,115 x 3,115 um) | eleventh release, `signoff` goals |

The tenth release run (`runs/release10.rst`, commit 23521ad) ended in
`SIGNOFF PASS` with `make signoff` exiting 0 (4 h 22 min 52 s), with an
insertion of 3.442 ns, a spread of 0.423 ns and setup before the ECO of
-0.068 ns; its RTL clears feed registers from the sample and link resets
asynchronously (`runs/reset_domains.rst`).
The ninth release run (`runs/release9.rst`, commit b2ed639) ended in
`SIGNOFF PASS` with `make signoff` exiting 0 (4 h 18 min 10 s), with an
insertion of 3.478 ns, a spread of 0.470 ns and setup before the ECO of
-0.095 ns.
The eighth release run (`runs/release8.rst`, commit 096b7a5) ended in
`SIGNOFF PASS` with `make signoff` exiting 0 (4 h 4 min 11 s), with an
insertion of 3.381 ns, a spread of 0.381 ns and setup before the ECO of
-0.672 ns.
The seventh release run (`runs/release7.rst`, commit df74eab) ended in
`SIGNOFF PASS`, but `make signoff` exited with status 2 on the project's
clock insertion script: the spread below the taps was 0.611 ns at the slow
corner against the 0.5 ns budget.
The sixth release run (`runs/release6.rst`, commit 4271aeb) gave no
verdict, because the disk filled during sign-off. Run again on its layout,
sign-off failed on fanout at two SRAM input channel mouths, and the seventh
run's fixes were made for that. A trial of the ECO split on the sixth run's
layout is recorded in `runs/trial_fanout.rst`.
The fifth release run (`runs/release5.rst`, commit f815c4c) ended in
`SIGNOFF FAIL` on slack alone (-0.149 ns at the slow corner on nine packet
unit endpoints), with an insertion of 3.362 ns and a spread of 0.644 ns;
its figures are the last that `--record` wrote into `runs/signoff.csv`.
The third release run (`runs/release3.rst`, commit 4dc0662) failed only on
clock slew (154.73 ps at three register clock pins), with setup met at
+0.091 ns, an insertion of 3.479 ns and a spread of 0.711 ns. The fourth
release run (`runs/release4.rst`, commit 7fce14b) stopped in the ECO after
2 h 47 min on a pin without access point and gave no verdict.

The second release run (`runs/release2.rst`, commits e0099c9 to 4f3ca48, not
one command) ended in `SIGNOFF OPEN` on four capacitance pins, with an
insertion of 3.990 ns and a spread of 1.317 ns. The first release run's
figures (commit 01a3ee5, SIGNOFF FAIL on 92 open trunk nets after its ECO)
are kept in `runs/release.rst`, and the first full pass's in
`runs/signoff8.rst`.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`,
Yosys, Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its bad-input test |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make views` | flow stages; each reruns when the content of its inputs changes |
| `make signoff` | every stage to the sealed and filled GDS and the hand-off views, then `signoff run` and the project's own scripts |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` may be a link to a folder elsewhere (the flow writes about 10 GB).

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, host link, packets, registers, channel arithmetic, resets and collisions
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: the datasheet section for the chip that receives the part
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something

## Status

RTL: the freeze of commit 3d9ee40 with four recorded changes (bit 0 of the
wipe-off registers is a constant, a stop at a commit epoch keeps the
staged set, after the fifth release run the bank register enables ahead
of the arbiter, and at commit 76bcd7d the reset domains: every
core-clocked register that the sample or link reset cleared now takes the
core reset and is cleared on a clock edge while a synchronized open flag
is low), `runs/rtl_freeze.rst`, `runs/reset_domains.rst`. Outline: a
core of 2,312.64 x 2,313.36 um and a die of 3,115 x 3,115 um (9.70 mm2).

Closed since the first full pass:

- The core clock is a designed tree of trunks, ribs and taps from the
  clock-control cluster, with fine gates at their sinks and delay at early
  taps (`runs/clock_tree.rst`, doc/spec.rst, Core clock tree); hold buffers
  fell from 3,061 to 696 at the tree stage.
- The shared SRAM inputs are distributed by a buffer tree per signal along
  the stacks (`runs/sram_inputs.rst`).
- Every scan chain ends on a flop with a reset (`runs/scan_stitch.rst`).
- The ECO stage keeps every wire that it does not touch, routes the clock
  trunk rule's nets afresh (the detailed router's in-place repair of them
  left 92 trunk nets open in the first release run), times at sign-off's RC
  corners (slow at 1.12 and fast at 0.88 times the nominal capacitance),
  delays the root gates' enable flops to meet port skew (since the ninth
  release run, the tree stage does this first), and repairs and
  routes in up to two rounds (`runs/eco_causes.rst`, `runs/eco_stage.rst`).
- Setup and hold are met in every mode and at every corner at sign-off, and
  routing, DRC, LVS and parasitics pass (second and third release runs).
- The stop at a commit epoch has a bench test that failed before the RTL
  fix and passes after it; the capture bypass mutant is caught by a capture
  run; each kept workload dump is checked against the samples delivered.
- `make signoff` runs from a clean checkout, with the hand-off views, their
  manifest, the three-load power and IR script and the integration datasheet
  (doc/integration.rst).
- CI (`bash .ci/run`) passed in a fresh clone with an empty HOME in
  13 min 49 s at commit e416f8a and in 14 min 36 s at commit f091c45.

Closed by the third release run:

- Slew, capacitance and fanout: the ECO puts a 4x buffer beside each driver
  over its capacitance limit on the extracted wires (`runs/electrical.rst`);
  sign-off's electrical group passes.
- Core clock insertion: 3.479 ns at the slow corner (maximum RC), from
  3.990 ns, once no clock wire crosses an SRAM (`runs/clock_tree.rst`,
  Clock tree clear of the SRAMs). The margin is 21 ps, not the 0.2 ns aimed
  at.
- `make signoff` ran as one command from a clean checkout on an empty build
  folder (5 h 31 min).

Closed by the fifth release run (`runs/release5.rst`):

- Clock slew: the ECO's slow-sink limit of 0.17 ns (commit f0d330a) gave
  the one clock net over it two drivers; sign-off's clocks group passes 21
  of 21 items.
- Read capture registers and bypass multiplexers on their macro's pin side
  after global placement (commit 3321962, `runs/read_capture_side.rst`):
  no read capture path is among the misses before the ECO.
- Insertion margin: 3.362 ns at the slow corner, 138 ps under 3.5 ns.
- The ECO's route no longer runs a second detailed route in the session of
  a stopped one: a pin without access point is listed and the ECO runs
  again in a new session (commit f815c4c, `runs/eco_stage.rst`, section 9).
  Neither the fifth release run nor the pin-side scratch ECO met such a pin,
  so the restart has run only with a stand-in router stop.

Closed by the sixth release run (`runs/release6.rst`, commit 4271aeb):

- Setup and hold in every mode and at every corner: sign-off's slack group
  passes 63 of 63 items (the fifth release run: -0.149 ns). The ECO's
  weak-driver sizing (commit 01d1785) had nothing to resize, since the
  bank grant and macro-input enables ahead of the arbiter (commit f7b0685,
  `runs/rtl_freeze.rst`) left one path short before the ECO (-0.018 ns,
  core reset synchronizer to `chan_enable[1]`, against -0.383 ns), and one
  ECO round met it.
- Routing and the ECO on twelve threads: detailed route 1 h 25 min (1 h 46
  min on eight), ECO 37 min in one round (2 h 01 min in two).
- Scan chains end on a flop with a reset (commit f7b0685); the scan shift
  simulation passes on three chains of 4,426 flops.

Closed by the seventh release run (`runs/release7.rst`, commit df74eab):

- Sign-off: `SIGNOFF PASS` from one `make signoff` on a clean checkout,
  with every check of the design passing in every mode and at every
  corner.
- Fanout at the SRAM input channel mouths (`runs/fanout_sram_mouth.rst`):
  the SRAM input trees keep each mouth within eight loads (commit 85689ea).
  The ECO found no core net over eight loads to split (commit 7a60e8f).
  Electrical passes 28 of 28 items.

Closed by the eighth release run (`runs/release8.rst`, commit 096b7a5):

- Arrival spread below the taps: 0.381 ns at the slow corner (maximum RC),
  0.317 ns typical and 0.238 ns fast, in every mode, within the skew
  budget of 0.5 ns (0.611 ns in the seventh run). The clock balance walks
  each tap's tree down against one target, gives early registers beside
  leaf buffers a buffer of their own, and leads the SRAM taps by 0.05 ns
  in place of 0.30 ns (`runs/clock_tree.rst`, Seventh attempt). The spread
  was 0.195 ns at the tree stage and 0.361 ns on the routed database
  before the ECO.
- `make signoff` passes as a whole: sign-off and every project script
  pass from one run on a clean checkout (exit status 0, 4 h 4 min 11 s).
- Insertion: 3.381 ns at the slow corner, 119 ps under 3.5 ns.
- The clock insertion script judges the insertion limit even when the
  spread misses (commit 0b05024), `measure-cases` requires each planted
  failure's own FAIL line (commit 3f3a459), and the clock balance takes
  `CLOCK_SRAM_LEAD_NS` for a trial lead (commit 5aa3dde). All three are in
  the run's commit.
- Hold buffers: 673 (290 at the tree stage, 383 in the ECO), against 739.
- `runs/signoff.csv` holds the eighth run's figures, written by `--record`.

Closed by the ninth release run (`runs/release9.rst`, commit b2ed639):

- The trunk's port registers get their clock delay at the tree stage
  (`flow/scripts/port_register_clock.tcl`), not in the ECO: the two paths
  into them that missed on the eighth run's routed database (-0.060 and
  -0.030 ns) passed, and the ECO's clock step found nothing to delay.
- Hold buffers: 636 (285 at the tree stage, 351 in the ECO), against 673.
- `runs/signoff.csv` holds the ninth run's figures, written by `--record`.
- `make signoff` passes as a whole again from one run on a clean checkout
  (exit status 0, 4 h 18 min 10 s), with setup +0.592 ns at the slow
  corner after the ECO (+0.153 ns in the eighth run).

Closed by the tenth release run (`runs/release10.rst`, commit 23521ad):

- The tree stage sizes weak drivers on near-critical paths before its
  margin repair (`WEAK_DRIVER_SLACK = 1.3` in `flow/config.mk`); it
  resized 60 cells, among them the ninth run's missing path's gates.
- `make signoff` passes as a whole from one run on a clean checkout
  (exit status 0, 4 h 22 min 52 s), with setup +0.125 ns at the slow
  corner after the ECO.
- Insertion 3.442 ns at the slow corner, 58 ps under 3.5 ns (22 ps in the
  ninth run); spread 0.423 ns.
- `runs/signoff.csv` holds the tenth run's figures, written by `--record`.

Closed by the eleventh release run (`runs/release11.rst`, commit e416f8a):

- Setup before the ECO: +0.843 ns at the slow corner on the routed
  database, TNS 0 (-0.068 ns in the tenth run). The tree stage's pass over
  every weak output pin under 2.0 ns, registers included
  (`size_weak_driver_pins`), resized 225 cells, and the margin repair
  found no endpoint under its margin (`runs/setup_before_eco.rst`).
- Reset domains: a sample or link reset no longer clears a strobe that
  core-reset registers read between clock edges (`runs/reset_domains.rst`).
  The reset domain simulation passes on the RTL and its self-test fails on
  the asynchronous clears; sign-off's crossings, equivalence, gate-level
  and RTL groups pass on the changed design.
- Insertion 3.318 ns at the slow corner, 182 ps under 3.5 ns (58 ps in the
  tenth run); spread 0.319 ns.
- `make signoff` passes as a whole from one run on a clean checkout
  (exit status 0, 3 h 30 min 37 s), with setup +0.726 ns at the slow
  corner after the ECO.
- `runs/signoff.csv` holds the eleventh run's figures, written by `--record`.

Open:

- Hold before the ECO: -0.183 ns at the fast corner with TNS -0.476 ns,
  and -0.052 ns at the slow corner (the tenth run: -0.086 ns fast, TNS
  -4.917 ns); the ECO meets it with 356 hold buffers, 866 in all (698 in
  the tenth run). The tree stage needed 510 hold buffers (285 in the
  tenth run); whether the pin pass's larger drivers caused the rise was
  not traced.
- Insertion margin: 3.318 ns at the slow corner is 182 ps under 3.5 ns,
  not the 0.2 ns aimed at; the latest sink is the host receive FIFO's
  `read_gray[0]`.
- Four-channel standard-cell power: 59.2% of full load, 0.8 points under
  the 60% limit.
- The project's clock slew script finds no clock-path slew limit in the
  SDC and judges nothing; it reports the worst clock-network pin (300 ps
  at the typical corner, at a trunk buffer's input, `clktrunk40683/A`;
  362 ps at the slow corner). Sign-off's clocks group judges the register
  clock pins at 150 ps.
- Surviving mutants, with their reasons (`signoff/pending`); control mutant
  103 is equivalent by sign-off's own proof, which needs 39 s of CPU at the
  current RTL against its limit of 25 s.
- The reset domain simulation has no layout delays: it models the late
  arrival of a clear by giving one channel and the command unit a copy of
  their strobes one edge late, and it runs on the RTL only, not on the
  final netlist. Its CONTROL trials write CONTROL of channel 2 only, and
  their ON bit and dump check has not been seen to fail; the register
  snapshot and write monitor beside it fail on the selftest's split
  command strobe (`runs/reset_domains.rst`, Not checked).
- The lock check was not applicable inside the release run, whose clone had
  no lock beside it; it passed when run on its own afterwards in the same
  clone.

Figures in this README come from the eleventh release run at commit
e416f8a unless a row names another run. The commits after e416f8a change
records and documents, except commits c714dea to 787e6bb, which
strengthen the reset domain simulation's CONTROL trials and its self-test
(`tests/reset_domain_tb.v`, `scripts/reset_domain_sim.py`,
`scripts/sim_common.py`, `tests/patches/command_strobe_split.patch`). At
HEAD, `make reset-domain` passes and its self-test passes; no RTL,
constraint or flow file has changed since e416f8a.
