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

The picture shows the third release run's placed cells by unit (the eight
channel engines in their own colours, code fetch in brown, packet unit in
olive, clock tree, BIST and other shared logic in grey), the nine SRAMs in
the north and the pad ring, with the supply grid and fill left out
(`make picture`). The brown clusters at the channel mouths are the SRAM input trees.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. The release figures come from the third
release run (`runs/release3.rst`): one `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit 4dc0662 on an empty build folder, 5 h 31 min, with
nothing restarted or reused. Its verdict: `SIGNOFF FAIL sundowner (not signed off): 28 passed; failed: clocks`, with the figures written by `--record` into `runs/signoff.csv`. The design is not signed off: sign-off's clock slew fails on three register clock pins (154.73 ps against 150 ps at the typical corner), and the project's clock insertion script fails on the arrival spread.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode and corner | 8.695 ns, WNS >= 0 | met; func +0.091 ns slow, +2.388 typical, +2.930 fast; shift and capture +1.747 slow | third release, `signoff` slack |
| hold, every mode and corner | >= 0 | met; +0.043 ns fast (func), +0.137 typical, +0.223 slow | third release, `signoff` slack |
| slew, capacitance, fanout | no miss | none: electrical passes 28 of 28 items | third release, `signoff` electrical |
| clock slew at the typical corner | <= 150 ps | 154.73 ps at 3 of 13,298 register clock pins (channel 5 window queue), missed | third release, `signoff` clocks (failed) |
| port skew | <= 1.2 ns | met (the other 18 clock items pass) | third release, `signoff` clocks |
| port timing at the pins | WNS >= 0 in every mode | met on every interface, worst hold +0.043 ns (host transmit, fast) | third release, port slack script |
| core clock insertion from the pad | <= 3.5 ns | 3.479 ns slow (maximum RC), 2.276 ns typical, 1.570 ns fast, extracted, every mode: met, 21 ps under | third release, clock insertion script |
| arrival spread below the taps | 0.5 ns skew budget | 0.711 ns slow (2.768 to 3.479 ns), 0.498 typical, 0.380 fast: missed at slow | third release, clock insertion script |
| idle standard-cell power | <= 15% of full load | 9.7% (3.651 of 37.590 mW) | third release, power script |
| four-channel standard-cell power | <= 60% of full load | 57.9% (21.780 of 37.590 mW) | third release, power script |
| static IR drop at 1.25 times full load | <= 2% per rail | VDD 1.03%, VSS 0.59% | third release, IR script |
| flops behind clock gates | >= 95% | 97.82% | third release, gated-flop script |
| memory BIST, chip selects, reset, scan shift on the final netlist | pass | pass: BIST on all nine banks (45.5 us), selects equal to reads plus writes on every bank, no unknown after reset, three chains of 4,426 flops with 0 mismatches (Verilator, no delays) | third release, own scripts |
| TopMetal2 spacing (TM2.bR) | none | 0 | third release |
| per-channel throughput `bench_sample_msps` | >= 40.9 Msps | 40.922, and every kept dump counts exactly the samples delivered in its period | bench `+test=workload` |
| starting core utilization | 52% | 52.09% at floorplan | third release, utilization script |
| global route | no overflow | none | third release, global route |
| detailed route | no marker | 0 at the routing stage (1 h 34 min on eight threads) and after the ECO; sign-off routing passes | third release, routing stage, ECO and `signoff` routing |
| DRC and LVS | clean | DRC passes (3 of 3), LVS 21 of 21 items | third release, `signoff` drc and lvs |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 19 of 20 in the second release run; the third passes with the same three survivors | second and third release, `signoff` mutants |
| RTL coverage | 90% lines and branches | 99.81% lines, 99.83% branches (second release run; the third passes on the same RTL and bench) | second and third release, `signoff` coverage |

The fourth release run (`runs/release4.rst`, one `make signoff` in a fresh
clone of commit 7fce14b on an empty build folder) stopped in the ECO after
2 h 47 min, when its detailed route met a pin without access point on four
neighbouring SRAM pins in turn, and gave no verdict; the table keeps the third
run's figures.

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

RTL: the freeze of commit 3d9ee40 with two recorded changes (bit 0 of the
wipe-off registers is a constant, and a stop at a commit epoch keeps the
staged set), `runs/rtl_freeze.rst`. Outline: a core of 2,312.64 x 2,313.36 um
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
- CI (`bash .ci/run`) passed in 11 min 03 s in a fresh clone with an empty
  HOME at commit 3d4cb16.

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

Committed after the third release run, not yet through a full run to
sign-off:

- ECO slow-sink limit 0.17 ns in every round (commit f0d330a), for the clock
  slew miss. The fourth release run's ECO found one such clock net in its
  first round and gave it two drivers, but the run stopped before sign-off.
- A pin without access point in the ECO's route clears the nets on its
  neighbours within 25 um, up to eight attempts (commit 3b8d8ac): the fourth
  release run stopped on four neighbouring SRAM pins in turn. Run again on
  that run's routed database, the route got past the stop on its third
  attempt but then held 1,737 violations over the whole core for 40
  iterations and was stopped (`runs/release4.rst`); the cause is open.
- Read capture registers and bypass multiplexers on their macro's pin side
  after global placement (commit 3321962, `runs/read_capture_side.rst`): at
  global route the worst setup goes from -0.350 to +0.154 ns at the slow
  corner; routed, before the ECO, from -0.970 to -0.476 ns (bank 7's read
  capture from -0.970 to +1.046 ns), with bank 5's fine gate enable and the
  secondary-chip select paths still short.
- The spread below the taps in the ECO's report, and a clock lift on the
  extracted arrivals as an option that is off (`ECO_CLOCK_LIFT=1`, commit
  1c00df2; `runs/clock_tree.rst`, Spread balanced on extracted wires).

Open:

- The ECO's route after a stop on a pin without access point does not
  converge (fourth release run); no release run has passed the ECO since
  the third.
- Sign-off: no `SIGNOFF PASS`. The third release run fails on clock slew at
  the typical corner (three register clock pins of channel 5's window queue
  at 154.73 ps against 150 ps; sign-off's clocks group); the fix above has
  not reached sign-off.
- Arrival spread below the taps: 0.711 ns at the slow corner against the
  skew budget of 0.5 ns (in `signoff/pending`, with four attempts).
- Setup on the routed database before the ECO: -0.582 ns (third run) and
  -0.970 ns (fourth run) at the slow corner, on bank 7's read capture and
  channel 3's `sec_chip_held`; the ECO met it in the third run, but the
  target asks for WNS >= 0 before the ECO. With the pin-side capture above,
  a scratch route reads -0.476 ns (bank 5's fine gate enable).
- Insertion margin: 21 ps under 3.5 ns, against the 0.2 ns aimed at.
- Surviving mutants, with their reasons (`signoff/pending`).

Figures in this README come from the third release run at commit 4dc0662
unless a row names another run.
