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

The picture shows the fifth release run's placed cells by unit (the eight
channel engines in their own colours, code fetch in brown, packet unit in
olive, clock tree, BIST and other shared logic in grey), the nine SRAMs in
the north and the pad ring, with the supply grid and fill left out
(`make picture`). The brown clusters at the channel mouths are the SRAM input trees.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. The release figures come from the fifth
release run (`runs/release5.rst`): one `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit f815c4c on an empty build folder, started at
20:58 UTC, 6 h 07 min, with nothing restarted or reused. Its verdict: `SIGNOFF FAIL sundowner (not signed off): 28 passed; failed: slack`, with the figures written by `--record` into `runs/signoff.csv`. The design is
not signed off: setup misses by 0.149 ns at the slow corner in `func` on
nine packet unit endpoints (sign-off's slack group), and the project's clock
insertion script fails on the arrival spread.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode and corner | 8.695 ns, WNS >= 0 | missed in func at slow: -0.149 ns (9 of 28,296 endpoints, decoder `command_fields[40]` to packet buffer `base`; TNS -1.148 ns in the ECO's report); func +2.357 typical, +2.911 fast; shift and capture +1.674 slow, +4.882 typical, +6.477 fast | fifth release, `signoff` slack (failed) |
| hold, every mode and corner | >= 0 | met; func +0.255 slow, +0.144 typical, +0.015 fast; shift and capture +0.255, +0.144, +0.077 | fifth release, `signoff` timing reports |
| slew, capacitance, fanout | no miss | none: electrical passes 28 of 28 items | fifth release, `signoff` electrical |
| clock slew at the typical corner | <= 150 ps | met: clocks passes 21 of 21 items (the third release run read 154.73 ps at 3 pins) | fifth release, `signoff` clocks |
| port skew | <= 1.2 ns | met | fifth release, `signoff` clocks |
| port timing at the pins | WNS >= 0 in every mode | met on every interface; worst hold +0.015 ns (host transmit, fast), worst setup +2.458 ns (resets, slow) | fifth release, port slack script (`make port-slack`, run afterwards in the same clone) |
| core clock insertion from the pad | <= 3.5 ns | 3.362 ns slow (maximum RC), 2.182 ns typical, 1.493 ns fast, extracted, every mode: met, 138 ps under | fifth release, clock insertion script |
| arrival spread below the taps | 0.5 ns skew budget | 0.644 ns slow, 0.442 typical, 0.320 fast: missed at slow | fifth release, clock insertion script |
| idle standard-cell power | <= 15% of full load | 9.8% (3.651 of 37.410 mW) | fifth release, power script |
| four-channel standard-cell power | <= 60% of full load | 58.0% (21.690 of 37.410 mW) | fifth release, power script |
| static IR drop at 1.25 times full load | <= 2% per rail | VDD 1.04%, VSS 0.53% | fifth release, IR script |
| flops behind clock gates | >= 95% | 97.82% | fifth release, gated-flop script |
| memory BIST, chip selects, reset, scan shift on the final netlist | pass | pass: BIST, chip selects and reset, three chains of 4,426 flops with 0 mismatches (Verilator, no delays) | fifth release, own scripts |
| TopMetal2 spacing (TM2.bR) | none | 0 | fifth release |
| per-channel throughput `bench_sample_msps` | >= 40.9 Msps | 40.922; 31 of 31 dumps bit-exact, each counting exactly the samples delivered in its period | fifth release, bench `+test=workload` |
| starting core utilization | 52% | 52.09% at floorplan | fifth release, utilization script |
| global route | no overflow | none (19.91% usage) | fifth release, global route |
| detailed route | no marker | 0 at the routing stage (1 h 46 min on eight threads) and after the ECO; sign-off routing passes | fifth release, routing stage, ECO and `signoff` routing |
| DRC and LVS | clean | DRC passes (3 of 3); LVS passes (21 of 21 items) | fifth release, `signoff` drc and lvs |
| mutants caught | 26 of 30, 14 of 20 control | passes with the same three survivors as the third release run | fifth release, `signoff` mutants |
| RTL coverage | 90% lines and branches | passes (3 of 3 items); 99.81% lines and 99.83% branches in the second release run on the same bench | fifth release, `signoff` coverage |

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

Committed after the fifth release run, not yet through a full run to
sign-off:

- ECO: weak drivers on the failing setup paths take the next larger cell of
  their footprint in every round (commit 01d1785). On the fifth release
  run's ECO database and extraction, the seven cells of 0.35 ns or more on
  the failing packet unit paths, resized, give +0.070 ns before any
  reroute. One further ECO round with it on that database, run by hand outside `make` (ECO_INPUT and ECO_ROUNDS=1), met setup at +0.070 ns (slow) and hold at +0.067 ns (fast), with no router marker or antenna net; on its final layout sign-off ended in `SIGNOFF PASS sundowner: 30 passed` (+0.070 ns func slow setup, +0.015 ns fast hold), while the project's clock insertion script still fails on the spread (0.644 ns) (`runs/eco_weak_drivers.rst`). This is a trial with a hand step (the ECO stage's stamp and database set by hand), not a release run, and the release verdict stays the fifth run's.
- RTL: each bank's grant and macro-input register enables take the OR of
  the eligible requests ahead of the arbiter (commit f7b0685,
  `runs/rtl_freeze.rst`): at global route the worst fine gate enable goes
  from +0.19 to +2.89 ns at the slow corner; the whole design reads
  -0.138 ns there, on root gate enable recovery paths that placement moved.
  `signoff run --only lock,design,bench,coverage,mutants` passes with it,
  but control mutant 103 (`pending` stuck at 1 in ``issue``, code_window.v
  line 141), judged equivalent in the fifth release run, survives there.
- Scan chains: a chain whose last branch has no flop with a reset ends at
  its last flop that has one (commit f7b0685).

Open:

- Sign-off: no `SIGNOFF PASS`. The fifth release run misses setup at the
  slow corner in `func` by 0.149 ns on nine packet unit endpoints, where the
  ECO's repair left 1x cells driving long wires.
- Arrival spread below the taps: 0.644 ns at the slow corner against the
  skew budget of 0.5 ns (in `signoff/pending`, with four attempts).
- Setup on the routed database before the ECO: -0.383 ns at the slow corner
  in the fifth release run (bank 5's and 7's fine gate enables, channel 5's
  and 3's `sec_chip_held`); the target asks for WNS >= 0 before the ECO.
  The RTL change above meets the first class at global route; the second
  is open.
- The project's clock slew script finds no clock-path slew limit in the
  SDC and judges nothing (NOTE lines); sign-off's clocks group judges clock
  slew at 150 ps.
- Surviving mutants, with their reasons (`signoff/pending`).

Figures in this README come from the fifth release run at commit f815c4c
unless a row names another run.
