run,commit,stage,channels,cells,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_mm2,utilization_pct,note
synth-8ch,92d69b9,synthesis,8,81847,,,,,,1.34,,first synthesis; 31-word code buffer of 7550 cells
place-6ch,9474e5e,global placement,6,71561,-0.268,-0.33,,,,1.181,57.8,slow func; only packet_builder misses
cts-6ch,9474e5e,clock tree,6,,0.063,0.0,0.078,,,,,slow func setup and fast func hold after repair; insertion 4.00 ns
place-8ch,480942b,global placement,8,90414,-0.69,-7.28,,,,1.429,54.4,trial copy; outline 2290 um core at 52% with scan flops
cts-cluster-6ch,01eaa81+,clock tree,6,79586,0.115,0.0,0.080,,,1.428,63.4,flow SDC both corners after repair; cluster at core_clk pad; insertion 3.66 ns at placement parasitics (5.43 before); 3437 hold buffers; 3 chains of 3499 flops
groute-65-6ch,b3e572c+,global route,6,,,,,30-37 cells,,,,0.65/0.50/0.15; not converging after 60 extra iterations; stopped
groute-60-6ch,01eaa81+,global route,6,,,,,40-42 cells,,,,0.60/0.50/0.10; 1431 to 196 then 31 to 42 after the clock NDR dropped; stopped
groute-50-6ch,01eaa81+,global route,6,,,,,7 cells (22),,,,0.50/0.45/0.05; GRT-0116 after 30; 7 cells from iteration 20 to 50 of 80; beside banks 7 and 8
route-6ch,01eaa81+,detailed route,6,79586,-0.174,-0.903,-0.085,0,0,1.428,63.0,flow SDC extracted; 0.50/0.45/0.05 with clock NDR off; 4 antenna rounds to 0; insertion 3.25 ns func slow
signoff-layout,01eaa81+,routed,6,79586,,,,0,0,1.430,,signoff size structure placement antenna macros routing pass; grid fails on 12 supply pins of 6 delay cells
signoff-timing-mean,01eaa81+,routed,6,79586,0.426,,-0.083,,,1.430,,sign-off extraction; port budgets from mean arrival; sdc fails at pads
signoff-timing-pin,01eaa81+,routed,6,79586,-1.424,,-2.238,,,1.430,,sign-off extraction; port budgets at the pin; sdc passes; input hold and scan_out miss
eco-6ch,38290de,ECO detailed route,6,80250,-1.124,-1.124,-2.180,0,,,,before figures with pin-edge port budgets; 664 cells inserted; incremental global route clean without reserve; DRT-1010 on 57 read-back SRAM-pin nets
cts-repair-6ch,2732e1a,clock tree,6,,0.378,0.0,0.066,,,,,all modes slow and fast at placement parasitics; clock-pin slew 149 ps slow and 136 ps typical; clock fanout 8; no electrical miss; insertion 3.77 ns; 2835 hold buffers and 77 pad delay cells
final-gds-6ch,01eaa81+,final GDS,6,79586,,,,,1117,1.430,,sealed and filled; density deck clean; GFil.d 1113 at seal ring (fill fixed after) and TM2.bR 4; lvs passes
cts-8ch,3d9ee40,clock tree,8,102870,0.000,0.0,0.080,,,,,flow SDC at placement parasitics; no setup miss; 264 split buffers; 3061 hold buffers; 76 pad delay cells
route-8ch,3d9ee40,detailed route,8,103088,0.273,0.0,-0.134,0,0,1.848,59.8,flow SDC extracted; 67 min detailed route; 5 antenna rounds left 1
eco-8ch,3d9ee40,ECO,8,,0.358,0.0,0.035,0,0,,,flow SDC extracted; every signal wire rerouted with kept guides; 434 cells added or resized; slew misses at SRAM pins remain
signoff-8ch,3d9ee40,routed without ECO,8,103088,-0.123,-0.123,-0.103,0,0,1.848,59.8,sign-off extraction; drc and lvs pass; electrical and clocks fail; power 51.36 mW; IR 0.50%
signoff-eco-8ch,3d9ee40,ECO layout,8,,-0.027,-0.027,0.048,0,28910,,,sign-off extraction; every hold check passes; routing fails on 28910 minimum-area markers (patches dropped by extraction before the write); drc and lvs stopped
cts-tree,073ace2,clock tree,8,,0.001,0.0,0.080,,,,,designed trunks and taps; tap arrivals 3.08 to 3.29 ns (Metal4 wire model); 1363 delay cells; 755 hold buffers
grt-tree,2dce794,global route,8,,-0.421,-1.957,-0.051,0,,,,layer adjustments 0.50/0.35/0/0/0.05; clocks on Metal4 and Metal5; 10.16 m of wire
release-route,3474a65,detailed route,8,,-0.276,-0.442,-0.405,0,0,,,ECO's before figures (flow SDC extracted); 98 min with two antenna rounds
release-eco,01a3ee5,ECO,8,,0.082,0.0,-0.106,0,0,,,644 cells added or resized; 1278 nets rewired; three antenna rounds
release-signoff,01a3ee5,final,8,,-0.486,,-0.094,0,224,,52.09,sign-off extraction; FAIL slack electrical clocks routing (92 open trunk-rule clock nets); insertion 3.195 ns slow; power 35.82 mW std cells
eco-rc-release-route,1952c11,ECO,8,,0.169,0.0,0.035,0,0,,,release run's route; RC corners; trunk-rule nets routed afresh; two rounds; 0 single-point paths; 6 core capacitance misses left
eco-rc-release-route-signoff,1952c11,final,8,,0.169,0.0,0.035,0,0,,,sign-off passes every group but electrical (4 capacitance pins open); failed only on stale pending rows; insertion 3.757 ns slow (own script)
release2-route,e0099c9,detailed route,8,,-0.749,-2.178,-0.456,0,0,,,fresh clone and empty build folder; ECO's before figures with RC corners; 1 h 40 min on eight threads
release2-eco,8d3d8fc,ECO,8,,0.104,0.0,0.044,0,0,,,two rounds on eight threads in 1 h 17 min; 9 port register delay cells; 1 slow-sink clock driver; 4 core capacitance misses left
release2-signoff,4f3ca48,final,8,,0.104,0.0,0.044,0,0,,52.09,SIGNOFF OPEN (28 passed; electrical open: 4 capacitance pins); insertion 3.990 ns slow (own script misses 3.5); power 37.09 mW std cells
tree-clear-sram-scratch,4dc0662,clock tree,8,,,,,,,,,scratch tree stage on the second release placement; 1 twin gate; 18 taps moved off a macro crossing; tap arrivals 2.796 to 3.293 ns after balance; 529 hold buffers
eco-driver-buffers-release2-route,4dc0662,ECO,8,,0.097,0.0,-0.032,0,0,,,second release route (old tree) on four threads; 15 drivers buffered; 0 core slew or capacitance misses; hold 32 ps short at fast on read hub paths
release3-route,4dc0662,detailed route,8,,-0.582,-2.402,-0.181,0,0,,,one make signoff from a clean clone; ECO's before figures with RC corners; 1 h 34 min on eight threads
release3-eco,4dc0662,ECO,8,,0.091,0.0,0.049,0,0,,,two rounds in 1 h 46 min; 28 drivers buffered; 0 core slew or capacitance misses; 264 + 72 hold buffers
release3-signoff,4dc0662,final,8,,0.091,0.0,0.043,0,0,1.436,52.09,SIGNOFF FAIL (28 passed; clocks failed: 3 clock pins at 154.73 ps typical); electrical passes; insertion 3.479 ns slow; spread 0.711 ns (own script fails); 5 h 31 min
eco-clock-lift-release3-route,1c00df2,ECO,8,,-0.600,-1.401,-0.461,0,0,,,trial on the third release route (six threads); clock lift 122 + 51 cells; spread 0.653 to 0.499 ns after round 1 and 0.891 ns after round 2 when a trunk rib net came back at 0.530 pF (0.355 before); hold -0.398 ns fast; option left off
pin-side-capture-grt,3321962,global route,8,,0.154,0.0,,0,,,,read capture registers and bypass multiplexers moved to the pin side after global placement (56 cells); bank 7 read capture -0.350 to +0.986 ns at global route (slow; fourth release run -0.350 ns); no twin gate; 433 hold buffers at the tree stage (529)
release4-route,7fce14b,detailed route,8,,-0.970,-3.623,-0.137,0,0,,,one make signoff from a clean clone; ECO's before figures with RC corners; 1 h 33 min on eight threads; same placement and tree as the third release run
release4-eco,7fce14b,ECO,8,,,,,,,,,stopped in round 1's detailed route: DRT-1231 on bank 5 A_DOUT[4] to [7] in four attempts (FLW-0947); no verdict; 2 h 47 min in all
release4-eco-again,3b8d8ac,ECO,8,,,,,,,,,same clone and routed database; neighbours within 25 um cleared; route passed the stop on its third attempt and held 1737 violations for 40 iterations; stopped as not converging
pin-side-capture-route,3321962,detailed route,8,,-0.476,-1.00,,0,0,,,scratch route of the pin-side placement (six threads; 2 h 03 min); read before any ECO; bank 7 read capture +1.046 ns (fourth release run -0.970); worst now bank 5 fine gate enable -0.48 and sec_chip_held -0.26
pin-side-capture-eco,f815c4c,ECO,8,,0.062,0.0,0.063,0,0,,,scratch ECO on the pin-side route (six threads; 2 h 14 min); two rounds; no pin without access point; spread below the taps 0.602 ns on the ECO extraction; not taken to sign-off
fine-gate-enable-grt,f7b0685,global route,8,,-0.138,-0.30,,0,,,,bank register enables ahead of the arbiter; fine gate enables worst +0.188 to +2.886 ns at global route; new worst: root gate enable recovery -0.14 ns (placement); scratch
sec-chip-select-grt,f7b0685,global route,8,,-0.166,-0.25,,0,,,scratch with an epoch-last secondary-chip select as well: channel 1 sec_chip_held -0.06 ns, synthesis merged the selects; not kept
release5-route,f815c4c,detailed route,8,,-0.383,-0.990,-0.195,0,0,,,one make signoff from a clean clone; ECO's before figures with RC corners; 1 h 46 min on eight threads; 1 antenna net (clock trunk of the host transmit buffer)
release5-eco,f815c4c,ECO,8,,-0.149,-1.148,0.077,0,0,,,two rounds in 2 h 01 min; 23 drivers buffered; 1 clock net with 2 drivers; 337 + 114 hold buffers; packet unit paths left 0.149 ns short; spread 0.644 ns
release5-signoff,f815c4c,final,8,,-0.149,,0.015,0,0,1.806,52.09,SIGNOFF FAIL (28 passed; slack failed: func slow -0.149 ns on 9 packet unit endpoints); clocks and electrical pass; insertion 3.362 ns slow; spread 0.644 ns (own script fails); 6 h 07 min
eco-weak-drivers-trial,01d1785,ECO,8,,0.070,0.0,0.015,0,0,1.806,52.09,one further ECO round on the fifth release ECO database by hand (six threads; 1 h 10 min); 7 weak drivers resized; SIGNOFF PASS (30 passed) on the trial layout; own spread script fails (0.644 ns); hand step; not a release run
release6-route,4271aeb,detailed route,8,,-0.018,-0.038,-0.167,0,0,,,one make signoff from a clean clone; ECO's before figures with RC corners; 1 h 25 min on twelve threads; 1 antenna net; setup miss only core reset synchronizer to chan_enable[1]
release6-eco,4271aeb,ECO,8,,0.049,0.0,0.018,0,0,,,one round in 37 min; 360 hold buffers; spread 0.717 ns
release6-signoff,4271aeb,final,8,,,,,0,,,52.06,no verdict: disk full during sign-off; 16 groups printed; slack 63 of 63 pass; electrical fails on fanout (2 SRAM input mouth nets of 15); insertion 3.457 ns slow; spread 0.717 ns (own script fails); 3 h 54 min
cts-sram-runs,85689ea,tree stage,8,,,,0.080,,,,,sixth run's placement; channel mouths within fanout 8 (8 run buffers); 0 core nets over 8 loads (2 before); same repair figures
release6-signoff-rerun,4271aeb,final,8,101397,0.049,0.0,0.006,0,0,,52.06,signoff run again on the sixth release layout after clearing the disk (-j 4; 1 h 45 min; no --record): SIGNOFF FAIL (28 passed; electrical fanout on 2 SRAM mouth nets; record stale against the fifth run's figures); slack clocks drc lvs ir routing pass; insertion 3.457 ns; spread 0.717 ns
trial-fanout,7a60e8f,final,8,101402,0.048,0.0,0.006,0,0,,52.06,make signoff in a clone of 7a60e8f on a copy of the sixth release run's stages: ECO rerun from the routed database with the fanout split (2 nets; 4 buffers; 39 min); first signoff killed by OOM beside the rerun; signoff run again alone (1 h 23 min): 29 passed; record fails (stale fifth-run figures; no --record); electrical 28 of 28; spread 0.719 ns (own script fails)
trial-lift6,7a60e8f,ECO round 1,8,,-0.173,-0.173,0.011,0,0,,,"ECO with ECO_CLOCK_LIFT=1 on a copy of the sixth release run's routed database: 81 lift cells; spread 0.682 to 0.631 ns routed (0.502 before the route); latest sink 3.410 to 3.602 ns (over 3.5); fast hold +0.028; stopped in round 2 (runs/clock_tree.rst, Fifth attempt)"
release7,df74eab,final,8,101352,0.183,0.0,0.009,0,0,,52.06,one make signoff SIGNOFF_FLAGS=--record THREADS=12 on an empty build (3 h 50 min 50 s): SIGNOFF PASS (29 passed); make exit 2 on the project clock insertion script: spread 0.611 ns slow against 0.5; insertion 3.374/2.217/1.526 ns; hold buffers 739; power 36.530/21.460 (58.7%)/3.439 (9.4%) mW
trial-walk,6d6e597,clock tree,8,,-0.106,-0.1,,,,,,"tree stage only, on a copy of the seventh release run's build up to placement, with the walk-down balance and sink groups of commit 096b7a5 and the SRAM lead at 0.05 ns: spread 0.195 ns (Metal4 wire estimate; 0.456 ns in the seventh run), read slack +0.643 ns, 290 hold buffers; with the lead at 0.15 ns 0.319 ns (runs/clock_tree.rst, Seventh attempt)"
release8,096b7a5,final,8,101864,0.153,0.0,0.027,0,0,,52.06,"one make signoff SIGNOFF_FLAGS=--record THREADS=12 on an empty build (4 h 4 min 11 s): SIGNOFF PASS (29 passed), make exit 0; spread 0.381/0.317/0.238 ns; insertion 3.381/2.220/1.526 ns; setup before the ECO -0.672 ns; hold buffers 673; power 39.530/23.470 (59.4%)/3.769 (9.5%) mW"
trial-margin,74a11d5,clock tree,8,,-0.143,-0.1,,,,,,"tree stage only, on a copy of the eighth release run's build up to placement, with SETUP_SLACK_MARGIN=0.8 for the tree stage's repair: 30 endpoints under the margin, 33 cells resized up, 3 buffers, 2 endpoints left under the margin; channel 2 on to sec_chip_held +1.533 ns at the tree stage (+0.556 ns without); 291 hold buffers; not routed (runs/release8.rst, Setup before the ECO)"
release9-stopped,649b59e,global route,8,,-0.106,-0.106,,0,,,,"release run with the tree-stage setup margin of 0.8 ns only, stopped at 23:00 UTC in detailed routing once its global route showed the trunk register miss: tree stage 30 endpoints repaired, 33 cells resized, 3 buffers, 290 hold buffers; global route (func SDC, slow) chan_reg_enable[0] scan input -0.106 ns, channel 2 on to sec_chip_held +1.383 ns (runs/setup_before_eco.rst)"
trial-weak-drivers,c164411,global route,8,,0.765,0.0,,0,,,,"make groute THREADS=3 WEAK_DRIVER_SLACK=1.3 on a copy of the ninth release run's build up to placement: 60 weak drivers resized at the tree stage, 284 hold buffers; worst into sec_chip_held +1.408/+1.550/+1.553 ns in channels 2/4/6 (+0.757/+0.672/+0.603 ns in the release run); worst setup +0.765 ns (SRAM read capture); not routed (runs/setup_before_eco.rst)"
release9-route,b2ed639,detailed route,8,,-0.095,-0.095,-0.172,0,0,,,"ECO's before figures at sign-off's RC corners: slow setup -0.095 ns on one endpoint (channel 2 on to sec_chip_held, weak nand2b_1 and inv_1), slow hold -0.005 ns, fast hold -0.172 ns (TNS -1.274, smp_rst_n into its synchronizers); spread below the taps 0.484 ns; 0 markers, 0 antenna nets; 1 h 17 min on twelve threads (runs/release9.rst)"
trial-weak-drivers-route,c164411,detailed route,8,,0.768,0.0,,0,0,,,"make route THREADS=12 WEAK_DRIVER_SLACK=1.3 in the same copy (1 h 19 min, beside the release run's final stages and sign-off): 0 markers, 1 antenna net; extracted as the ECO extracts, func SDC at the slow corner: worst setup +0.768 ns (SRAM read capture), channel 2 sec_chip_held +0.884 ns; hold, insertion and spread not read; no ECO (runs/setup_before_eco.rst)"
release9,b2ed639,final,8,101777,0.592,0.0,0.041,0,0,,52.06,"one make signoff SIGNOFF_FLAGS=--record THREADS=12 on an empty build (4 h 18 min 10 s): SIGNOFF PASS (29 passed), make exit 0; insertion 3.478/2.299/1.593 ns; spread 0.470/0.377/0.305 ns; setup before the ECO -0.095 ns; hold buffers 636; power 39.530/23.460 (59.3%)/3.778 (9.6%) mW"
release10-route,23521ad,detailed route,8,,-0.068,-0.068,-0.086,0,0,,,"ECO's before figures at sign-off's RC corners: slow setup -0.068 ns on one endpoint (channel 2 sec_index to sec_chip_held through a 1x nor3 driving 683 um of wire), fast hold -0.086 ns (TNS -4.917); spread below the taps 0.448 ns; 0 markers, 0 antenna nets; 1 h 14 min on twelve threads; tree stage 60 weak drivers resized, 285 hold buffers; global route +0.734 ns worst (runs/release10.rst, runs/setup_before_eco.rst)"
trial-weak-paths-2p0,23521ad,global route,8,,0.765,0.0,,0,,,,"make groute THREADS=12 with WEAK_DRIVER_SLACK 2.0 and register outputs read, on a copy of the tenth release run's build up to placement: 187 weak drivers resized (30 registers), 285 hold buffers; _1539_ left 1x; worst into sec_chip_held +1.323 ns (channel 7), channel 2 +1.396 ns; detailed route stopped at 38 min, superseded by the pin trial (runs/setup_before_eco.rst)"
trial-weak-pins,23521ad,global route,8,,0.765,0.0,,0,,,,"make groute THREADS=12 with size_weak_driver_pins at 2.0 ns (every drive 1 or 2 output pin under that slack with a stage of 0.35 ns or more, registers included), on a copy of the tenth release run's build up to placement: 124 resized (43 registers), 286 hold buffers; worst into sec_chip_held +1.440 ns (channel 2); worst setup +0.765 ns, SRAM read capture (runs/setup_before_eco.rst)"
release10,23521ad,final,8,101868,0.125,0.0,0.033,0,0,,52.06,"one make signoff SIGNOFF_FLAGS=--record THREADS=12 on an empty build (4 h 22 min 52 s): SIGNOFF PASS (29 passed), make exit 0; insertion 3.442/2.259/1.559 ns; spread 0.423/0.328/0.265 ns; setup before the ECO -0.068 ns; hold buffers 698; power 39.530/23.460 (59.3%)/3.779 (9.6%) mW"
release11-route,e416f8a,detailed route,8,,0.843,0.0,-0.183,0,0,,,"ECO's before figures at sign-off's RC corners: slow setup +0.843 ns (TNS 0), fast hold -0.183 ns (TNS -0.476), slow hold -0.052 ns; spread below the taps 0.343 ns; 0 markers, 0 antenna nets; 59 min 39 s on twelve threads; tree stage pin pass at 2.0 ns resized 225 cells, 510 hold buffers; global route 9.43 m, no overflow (runs/release11.rst)"
release11,e416f8a,final,8,101699,0.726,0.0,0.021,0,0,,52.09,"one make signoff SIGNOFF_FLAGS=--record THREADS=12 on an empty build (3 h 30 min 37 s): SIGNOFF PASS (28 passed, lock not applicable in the clone and passed on its own afterwards), make exit 0; insertion 3.318/2.163/1.506 ns; spread 0.319/0.238/0.205 ns; setup before the ECO +0.843 ns; hold buffers 866; power 39.250/23.250 (59.2%)/3.904 (9.9%) mW; reset domain change of 76bcd7d"
