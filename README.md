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

The picture shows the sixth release run's placed cells by unit (the eight
channel engines in their own colours, code fetch in brown, packet unit in
olive, clock tree, BIST and other shared logic in grey), the nine SRAMs in
the north and the pad ring, with the supply grid and fill left out
(`make picture`). The brown clusters at the channel mouths are the SRAM input trees.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. The release figures come from the sixth
release run (`runs/release6.rst`): one `make signoff SIGNOFF_FLAGS=--record
THREADS=12` in a fresh clone of commit 4271aeb on an empty build folder,
started at 04:40:59 UTC. It gave no verdict: the machine's disk filled up
during sign-off, `signoff` stopped with `No space left on device` after 16
groups, and `make signoff` exited with status 2 after 3 h 54 min, so
nothing was recorded by `--record`. Once the disk was cleared, `signoff run`
was run again on the same final layout in the same clone (`--out
build/signoff/rerun`, `-j 4`) and the project's scripts were run again
there. Its verdict: `SIGNOFF FAIL sundowner (not signed off): 28 passed;
failed: electrical, record`. The record check fails since the figures moved
from the fifth release run's recorded ones (setup slack +0.049 ns against
-0.149 ns, power 45.003 against 45.968 mW, wire 7.58 against 8.15 m) and the
rerun was not made with `--record`. The design is not signed off: sign-off's electrical
group fails on fanout at two SRAM input channel mouths (15 loads against
8), and the project's clock insertion script fails on the arrival spread.

A trial on the same routed database with the ECO of commit 7a60e8f, which
splits such nets (`runs/trial_fanout.rst`: `make signoff` in a clone of
that commit on a copy of the sixth run's stages, so that only the ECO and
later stages ran again; its `signoff` was run again alone after the first
was killed for want of memory), ended in `SIGNOFF FAIL sundowner (not
signed off): 29 passed; failed: record`: every check of the design passes,
electrical 28 of 28 with it, and only the record check fails against the
fifth run's recorded figures. It is not a release run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode and corner | 8.695 ns, WNS >= 0 | met: slack passes 63 of 63 items; ECO's figures +0.049 ns slow, +3.124 ns fast (TNS 0); before the ECO -0.018 ns slow (core reset synchronizer to `chan_enable[1]`) | sixth release, `signoff` slack (rerun) and ECO report |
| hold, every mode and corner | >= 0 | met: slack passes 63 of 63 items; ECO's figures +0.200 ns slow, +0.018 ns fast | sixth release, `signoff` slack (rerun) and ECO report |
| slew, capacitance, fanout | no miss | fanout missed on 2 pins in every mode and corner (`u_code_fetch/wire44033/X` and `wire45422/X`, 15 loads against 8); no slew or capacitance miss: electrical 19 of 28 items | sixth release, `signoff` electrical |
| clock slew at the typical corner | <= 150 ps | met: clocks passes 21 of 21 items | sixth release, `signoff` clocks (rerun) |
| port skew | <= 1.2 ns | met (clocks group) | sixth release, `signoff` clocks (rerun) |
| port timing at the pins | WNS >= 0 in every mode | met on every interface; worst hold +0.006 ns (host transmit, fast), worst setup +2.069 ns (resets, slow) | sixth release, port slack script (`make port-slack`, run afterwards in the same clone) |
| core clock insertion from the pad | <= 3.5 ns | 3.457 ns slow (maximum RC), 2.289 ns typical, 1.596 ns fast, extracted, every mode: met, 43 ps under | sixth release, clock insertion script |
| arrival spread below the taps | 0.5 ns skew budget | 0.717 ns slow, 0.536 typical, 0.413 fast: missed at slow and typical | sixth release, clock insertion script |
| idle standard-cell power | <= 15% of full load | 9.4% (3.440 of 36.530 mW) | sixth release, power script (run again after the disk was cleared) |
| four-channel standard-cell power | <= 60% of full load | 58.7% (21.460 of 36.530 mW) | sixth release, power script (run again) |
| static IR drop at 1.25 times full load | <= 2% per rail | VDD 1.04%, VSS 0.54%; `signoff` ir passes (2 of 2) | sixth release, IR script (run again) and `signoff` ir (rerun) |
| flops behind clock gates | >= 95% | 97.82% | sixth release, gated-flop script |
| memory BIST, chip selects, reset, scan shift on the final netlist | pass | pass: BIST, chip selects and reset, three chains of 4,426 flops with 0 mismatches (Verilator, no delays) | sixth release, own scripts (run again) |
| TopMetal2 spacing (TM2.bR) | none | 0 | sixth release |
| per-channel throughput `bench_sample_msps` | >= 40.9 Msps | 40.922 | sixth release, power script's bench run |
| starting core utilization | 52% | 52.06% at floorplan | sixth release, utilization script |
| global route | no overflow | none (9.50 m of wire) | sixth release, global route |
| detailed route | no marker | 0 at the routing stage (1 h 25 min on twelve threads) and after the ECO | sixth release, routing stage, ECO and `signoff` routing (rerun, 5 of 5) |
| DRC and LVS | clean | DRC passes (3 of 3); LVS passes (21 of 21 items) | sixth release, `signoff` drc and lvs (rerun) |
| mutants caught | 26 of 30, 14 of 20 control | passes with four survivors: the fifth run's three and control mutant 103, which is equivalent (`signoff/pending`) | sixth release, `signoff` mutants |
| RTL coverage | 90% lines and branches | passes (3 of 3 items) | sixth release, `signoff` coverage |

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

RTL: the freeze of commit 3d9ee40 with three recorded changes (bit 0 of the
wipe-off registers is a constant, a stop at a commit epoch keeps the
staged set, and, after the fifth release run, the bank register enables
ahead of the arbiter), `runs/rtl_freeze.rst`. Outline: a core of 2,312.64 x 2,313.36 um
and a die of 3,115 x 3,115 um (9.70 mm2).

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
  delays the root gates' enable flops to meet port skew, and repairs and
  routes in up to two rounds (`runs/eco_causes.rst`, `runs/eco_stage.rst`).
- Setup and hold are met in every mode and at every corner at sign-off, and
  routing, DRC, LVS and parasitics pass (second and third release runs).
- The stop at a commit epoch has a bench test that failed before the RTL
  fix and passes after it; the capture bypass mutant is caught by a capture
  run; each kept workload dump is checked against the samples delivered.
- `make signoff` runs from a clean checkout, with the hand-off views, their
  manifest, the three-load power and IR script and the integration datasheet
  (doc/integration.rst).
- CI (`bash .ci/run`) passed in 12 min 15 s in a fresh clone with an empty
  HOME at commit a3d92a3.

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

Committed after the sixth release run, not yet through a full run to
sign-off:

- Fanout at the SRAM input channel mouths (`runs/fanout_sram_mouth.rst`):
  the ECO splits any core net over eight loads (commit 7a60e8f), and the
  SRAM input trees keep each mouth within eight loads with a level of run
  buffers (commit 85689ea; at the tree stage on the sixth run's placement
  no net is over eight loads, two before). The trial of the ECO split on
  the sixth run's routed database passes every design check at sign-off
  (`runs/trial_fanout.rst`).

Open:

- Sign-off: no `SIGNOFF PASS` from one `make signoff` on a clean checkout.
  The sixth release run gave no verdict (disk full during sign-off); run
  again on its final layout, sign-off fails on fanout and on the stale
  record (`runs/release6.rst`). A release run at HEAD needs about 4 h 15
  min on twelve threads and about 15 GB of free disk.
- `runs/signoff.csv`: the sixth run's `--record` never ran. Afterwards
  `signoff run --only parasitics,slack,power,routing --record` on the sixth
  release layout (same clone, 14 min) renewed the figures that had moved
  (setup and hold slack, power, wire length); the rest are the fifth release
  run's, which the rerun found within 2%. The runs above were judged
  against the older file, hence their record failures.
- Arrival spread below the taps: 0.717 ns at the slow corner against the
  skew budget of 0.5 ns (in `signoff/pending`, with four attempts), and
  insertion 3.457 ns at the slow corner, 43 ps under 3.5 ns: the latest
  sinks are the code fetch write data registers.
- The project's clock slew script finds no clock-path slew limit in the
  SDC and judges nothing (NOTE lines); sign-off's clocks group judges clock
  slew at 150 ps.
- Surviving mutants, with their reasons (`signoff/pending`); control mutant
  103 is equivalent by sign-off's own proof, which needs 39 s of CPU at the
  current RTL against its limit of 25 s.

Figures in this README come from the sixth release run at commit 4271aeb
unless a row names another run.
