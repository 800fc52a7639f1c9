Runs
====

One row per run of the physical flow, newest last. Setup slack is at
ss_100C_1v60 with the long-life derates, hold at ff_n40C_1v95 unless noted.
Area is the standard-cell area without taps and fill. Each run that decided
something has a record of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place_1
     - fca36ab
     - detailed placement, ideal clocks
     - +0.170
     - 0
     - +0.33 (ss, ideal clocks)
     - not routed
     - not routed
     - 0.318 synthesized
     - place_1.rst
   * - scan_1
     - working tree after fca36ab
     - eight chains stitched, ideal clocks
     - >= 0
     - 0
     - +0.33 (ss, ideal clocks)
     - not routed
     - not routed
     - 
     - route_1.rst
   * - cts_1
     - working tree after fca36ab
     - clock tree, repair at both corners
     - +0.163
     - 0
     - +0.119
     - not routed
     - not routed
     - 
     - route_1.rst
   * - route_1 (tries 1 to 3)
     - working tree after fca36ab
     - global route, stopped
     - -0.572 to +0.110
     - -45.7 to 0
     - -0.067 to +0.098
     - 0
     - not run
     - 
     - route_1.rst
   * - route_1 (try 4)
     - working tree after fca36ab
     - detailed route, extracted
     - +0.453 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (router)
     - 0.431
     - route_1.rst
   * - tree experiments
     - bd54d34 to f972730
     - tree stage alone on route_1's scan database
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - route_2.rst
   * - route_2
     - 71b5895 to 10098b7, clean clone
     - detailed route, extracted; ECO not finished
     - -0.184 (sign-off)
     - -6.875
     - +0.114 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 0.447
     - route_2.rst
   * - route_3a
     - e1e0511 to 4422bb0, clean clone
     - whole flow and sign-off, verdict SIGNOFF FAIL
     - +0.120 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 0
     - 0 (KLayout deck); one open net
     - 0.458
     - route_3.rst
   * - route_3b
     - fb37e62, same clone, from the ECO on
     - ECO, final, own checks and sign-off, verdict SIGNOFF FAIL
     - +0.017 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 1,011 met3 minimum-area shapes (deck m3.6)
     - 0.458
     - route_3.rst
   * - route_3c
     - 8d7fac6, same clone, from the ECO on
     - ECO, final, own checks and sign-off, verdict SIGNOFF OPEN
     - +0.017 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 0.458
     - route_3.rst
   * - views_1
     - working tree of 212870f, four threads
     - clock tree, repaired (flow stages on the lifted SRAM copies)
     - +0.078 (flow, placement parasitics)
     - 0
     - +0.120
     - not routed
     - not routed
     - not measured
     - longlife_1.rst
   * - handoff_1
     - 212870f with the hand-off scripts, four threads
     - hand-off views and their checks on a clock-tree database
     - not judged (placement parasitics)
     - 
     - 
     - not routed
     - not routed
     - not measured
     - handoff_1.rst
   * - scan_bench_1
     - fffa28c, scanned netlist of the views build
     - scan bench with its functional phase, and two bad inputs
     - 
     - 
     - 
     - not routed
     - not routed
     - not measured
     - scan_bench_1.rst
   * - route_4
     - 3e74f9e (placement and tree), working build
     - corridor floorplan through detailed route; global-route probes
     - +0.282 (flow extraction)
     - 0
     - +0.081 (flow extraction)
     - 0, no net outside the trunk with a met5 guide
     - 0 (router's checker)
     - not measured
     - route_4.rst
   * - route_5
     - 0c3f82e, clean clone beside the lock
     - whole flow and sign-off, verdict SIGNOFF FAIL (structure, crossings, stale clocks row)
     - +0.282 (flow extraction; ECO found nothing to repair)
     - 0
     - +0.081 (flow extraction)
     - 0
     - see route_5.rst
     - not measured
     - route_5.rst
   * - route_6a to 6c
     - working trees of the trunk stage, 9738091 and 57ffc44
     - trunk pre-route alone (6a, 6b), then global route and the first detailed-route iteration (6c, DRT-1231)
     - +0.151 (6c after global-route repair)
     - 0
     - +0.101 (6c)
     - 0
     - stopped
     - not measured
     - route_6.rst
   * - route_7
     - dd3707e, clean clone beside the lock, moved to 2be0207 and d74fdc6
     - through global route and a first detailed route with 0 violations; the antenna repair after it ended with a segmentation fault (twice, and in two reruns)
     - +0.098 (after global-route repair)
     - 0
     - +0.108 (after global-route repair)
     - 0, no net outside the trunk with a met5 guide
     - stopped
     - not measured
     - route_7.rst
   * - route_8
     - 21b02f3 with route_7's build, route stage of a4de56f
     - trials on route_7's databases, then the tree stage through detailed route; the antenna fault found and fixed
     - +0.099 (after global-route repair)
     - 0
     - +0.105 (after global-route repair)
     - 0, no net outside the trunk with a met5 guide
     - 0 after each detailed route
     - not measured
     - route_8.rst
   * - route_9
     - cd5c276, clean clone beside the lock
     - make signoff to its verdict: SIGNOFF FAIL (grid, ir, clocks)
     - +0.188 (sign-off)
     - 0
     - +0.127 (sign-off)
     - 0
     - clean
     - 0.440 (sign-off cell_area_um2)
     - route_9.rst
   * - route_10
     - 368f82c, clean clone beside the lock
     - make signoff to its verdict: SIGNOFF FAIL (clocks: slew at tt); clock check fails on insertion delay
     - +0.447 (sign-off)
     - 0
     - +0.104 (sign-off)
     - 0
     - clean
     - 0.445 (sign-off cell_area_um2)
     - route_10.rst
   * - handoff_2
     - 368f82c, inside route_10's make signoff
     - hand-off views of the routed database; pin check and port timing pass
     - +0.447 (route_10 sign-off)
     - 0
     - +0.104 (route_10 sign-off)
     - 0
     - clean
     - 0.445 (route_10)
     - handoff_2.rst
   * - tree_11
     - 75518ed and its working trees, route_10's scan database
     - tree stage trials through global route, judged by the clock probe at global-route parasitics; the first make signoff of 75518ed stopped in global route's antenna loop
     - +0.064 (global route, repaired)
     - 0
     - +0.098 (global route, repaired)
     - 0
     - not routed
     - not measured
     - tree_11.rst
   * - route_11
     - 57e821a, clean clone beside the lock, build up to the trunk stage copied from the first attempt at 75518ed
     - make signoff stopped in the route stage's first antenna round (1,062 router violations left)
     - +0.064 (global route, repaired)
     - 0
     - +0.098 (global route, repaired)
     - 0
     - not finished
     - not measured
     - route_11.rst
   * - tree_12
     - 3a231e2 and its working trees, route_11's scan database
     - tree stage and placement trials through global route, judged by the clock probe on the global route stage's database
     - -0.063 (global route, repaired, trial H2)
     - -0.079
     - +0.104 (global route, repaired, trial H2)
     - 0
     - not routed
     - not measured
     - tree_12.rst
   * - route_12
     - 56220c9 (flow of 3a231e2), clean clone beside the lock
     - make signoff stopped in the ECO after three attempts on a pin without access (DRT-1231); routed clock registers 3.040 to 3.509 ns at ss
     - +0.287 (routed, extracted)
     - 0
     - +0.085 (routed, extracted)
     - 0
     - clean, 2 nets over the antenna ratio
     - not measured
     - route_12.rst
   * - tree_13
     - working tree of 3a231e2 with bab73f9's tree, route_12's placement, four threads
     - trial A of the tree stage through global route, judged by the clock probe
     - -0.003 (global route, repaired)
     - -0.003
     - +0.102 (global route, repaired)
     - 0
     - not routed
     - not measured
     - tree_13.rst
   * - route_13
     - bab73f9, clean clone beside the lock
     - make signoff stopped in the ECO's first attempt, once route_14 had taken over its flow; routed latest register 3.525 ns at ss (tap 8)
     - +0.256 (routed, extracted)
     - 0
     - +0.089 (routed, extracted)
     - 0
     - clean, no net over the antenna ratio
     - not measured
     - route_13.rst
   * - route_14
     - e033cb9, clean clone beside the lock, moved to c618d96 (ECO script only) in its route stage
     - make signoff stopped after the route stage failed its last placement check (a diode beside a conb_1, DPL-0033); antenna clean after four rounds
     - +0.027 (global route, repaired)
     - 0
     - +0.100 (global route, repaired)
     - 0
     - clean
     - not measured
     - route_14.rst
   * - route_15
     - c618d96, clean clone beside the lock
     - the same databases as route_14 through global route; stopped in the route stage's second antenna round, since it would fail as route_14 did
     - +0.027 (global route, repaired)
     - 0
     - +0.100 (global route, repaired)
     - 0
     - not finished
     - not measured
     - route_14.rst
   * - route_16
     - b4fc98d, clean clone beside the lock, route_15's build copied in up to global route, route stage at 14 threads; the ECO and later at six threads by hand with 98745a6 to f7cc6d6 (stamps brought up to date by hand)
     - SIGNOFF FAIL on antenna (2 ECO-rerouted nets), electrical (pclk port net 1.107 ns at ss) and clocks (the stale clock slew row; slew at tt 139.99 ps); project's clock check passed (3.384 ns at ss); trunk report failed
     - +0.348 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - clean
     - 0.456
     - route_16.rst
   * - tree_18
     - working tree of f83e8fe with e05ae42's tree (trial A) and a variant (trial B), route_16's scan database, four threads
     - trials of the tree stage through global route, judged by the clock probe and the APB clock's pin slews; A kept
     - +0.020 (global route, repaired)
     - 0
     - +0.100 (global route, repaired)
     - 0
     - not routed
     - not measured
     - tree_18.rst
   * - hold_trace
     - e05ae42's tree stage with TREE_ONLY=1, route_16's scan database, two threads
     - the tree before timing repair, read by scripts/hold_trace.tcl at ff
     - 
     - 
     - -0.056 (sign-off derates), -0.096 (the flow's), before repair
     - not routed
     - not routed
     - not measured
     - hold_trace.rst
   * - route_17
     - f83e8fe, clean clone beside the lock, eight threads
     - make signoff stopped by hand in its route stage once route_16's routed figures showed the APB clock's slew (its databases through global route equal route_15's)
     - +0.027 (global route, repaired)
     - 0
     - +0.100 (global route, repaired)
     - 0
     - not finished
     - not measured
     - tree_18.rst
   * - route_16b
     - route_16's clone and build with flow/eco.tcl of a788654, ECO at four threads, checks and sign-off at six
     - SIGNOFF FAIL on electrical alone (the pclk port net, 1.107 ns at ss); antenna clean after the ECO's antenna rounds (2, then 0 nets); clock slew at tt 139.99 ps
     - +0.348 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - clean
     - 0.456
     - route_16.rst
   * - route_18
     - e05ae42, clean clone beside the lock, eight threads; took 98745a6 before its scan stage and 2e6e093 and f7cc6d6 before its ECO (the flow of f7cc6d6)
     - SIGNOFF FAIL on clocks (162.42 ps at tt, a 654 um leaf net in the gain table), electrical (pclk port net, 14 gain-table data pins) and antenna (2 ECO-rerouted nets); project's checks passed but the trunk report
     - +0.125 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - clean
     - 0.456
     - route_18.rst
   * - route_19
     - 47fa71d, clean clone beside the lock, eight threads; took a788654 (the ECO's antenna rounds) during its route stage
     - SIGNOFF FAIL on clocks (160.02 ps at tt, 2 pins of a group net detoured below the gain table) and electrical (8 gain-table data pins at 1.334 ns at ss, one detoured net); antenna passed; the ECO routed on its second attempt with antenna rounds (3, 2, 0 nets) and one opens round (nine trunk nets); project's checks passed but the trunk report (insertion 3.488 ns at ss, skew 0.478); the sign-off command ran in the next session, in the same clone with no stage rerun
     - +0.022 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 0
     - clean
     - 0.456
     - route_19.rst
   * - gr_detours_19
     - 47fa71d's global route stage steps on route_19's tree database, eight threads (an earlier form of scripts/gr_detours.tcl, then the committed one with DETOUR_ORDER=flow and reroute)
     - every net's global-route wire length after each step: the antenna repair run last lengthened 172 of 696 leaf clock nets (clock_gated_28_2 310.5 to 841.8 um); a full global route after it brought that net back to 310.5 um; led to 10708f9
     - -0.02 (global route, after the antenna repair)
     - not measured
     - +0.08 (global route, after the antenna repair)
     - 0
     - not routed
     - not measured
     - route_19.rst
   * - tree_20
     - working tree of 10708f9 with clkbuf_8 group buffers (A) or group buffers 100 um from the gate (B), route_20's scan database, four threads; the unchanged baseline reproduced route_20
     - trials of the tree stage through global route, judged by the clock probe on the database's own guides; A not kept (22 clock pins over 150 ps at tt, latest register 3.549 ns at ss); B 0 pins over (worst 143 ps against 266), latest 3.495 ns, routed in a trial of its own
     - -0.003 (B, global route, repaired)
     - 0
     - +0.091 (B, global route, repaired)
     - 0
     - not routed
     - not measured
     - tree_20.rst
   * - route_20
     - 10708f9, clean clone beside the lock, eight threads
     - route stage stopped in its first antenna round (GRT-0183, heap underflow in the repair's incremental global route, after 859 diodes), twice; stopped by hand; continued as route_21
     - -0.020 (global route, repaired)
     - -0.020
     - +0.079 (global route, repaired)
     - 0
     - not finished
     - not measured
     - route_20.rst
   * - eco_21
     - working tree of cdb1919 with the ECO's buffer step (6a8a110), route_21's route database, six threads
     - trial of the ECO stage through its detailed route and an extraction at ss: the step buffered _0904_ alone, routed on the first attempt, no pin but the SRAMs' over 1.0 ns at ss; five trunk nets open before any opens round (pclk among them)
     - not measured
     - not measured
     - not measured
     - 0
     - clean (ECO detailed route)
     - not measured
     - eco_21.rst
   * - route_21
     - route_20's clone after a pull of cdb1919, eight threads; every stage from the scan stage on ran with cdb1919's inputs; signoff/pending of 192627e
     - SIGNOFF OPEN on electrical (8 pins: _0904_ at 1.28 ns, the pclk port net at 1.07 ns); clocks passed (134.69 ps at tt); project's checks passed but the trunk report and the floorplan check on the final database (din0[30] at 331 um)
     - +0.378 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - clean
     - 0.458
     - route_21.rst
   * - d204527 check
     - d204527's global route stage on tree_20's trial C database (four threads) and its ECO on eco_21's database (six threads)
     - both repeated their trial results line for line; the shared session setup kept
     - +0.002 (global route, repaired)
     - 0
     - +0.080 (global route, repaired)
     - 0
     - clean (ECO detailed route)
     - not measured
     - eco_21.rst
   * - derates_23
     - the tree, trunk and global route stages of the fast-corner library copies (after 616c24a) and of 616c24a on route_21's scan database (four threads); scripts/derate_check.tcl on route_21's final database
     - global route; hold buffers at the tree stage 157 against 496
     - +0.127 (global route, repaired; baseline +0.002)
     - 0
     - +0.094 (global route; baseline +0.080)
     - 0
     - not routed
     - not measured
     - derates_23.rst
   * - route_22
     - 616c24a, fresh clone beside the locked limits, eight threads
     - flow and the project's checks finished (floorplan check on the final database and clock check passed, trunk report failed); cut off by a shutdown while the sign-off command ran, no verdict
     - not read
     - not read
     - +0.095 (global route, repaired)
     - 0
     - not read
     - not measured
     - route_22.rst
   * - route_23
     - f74d843, fresh clone beside the locked limits, eight threads
     - cut off by the same shutdown in the route stage; 157 hold buffers at the tree stage
     - +0.069 (global route, repaired)
     - 0
     - +0.095 (global route, repaired)
     - 0
     - not routed
     - not measured
     - route_22.rst
   * - route_24
     - 52bbf02 (flow inputs of f74d843), fresh clone beside the locked limits, empty build folder, eight threads
     - SIGNOFF PASS (29 passed); project's checks passed but the trunk report (7,433 lines over 257 nets); ECO changed nothing; --release on the same build also SIGNOFF PASS
     - +0.349 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - clean
     - 0.455
     - route_24.rst
   * - release_1
     - a887474 (route_24's flow inputs and figures), fresh clone beside the locked limits, empty build folder, eight threads, --release
     - SIGNOFF PASS with the release bars (30 passed, record 27 of 27); every stage as route_24; trunk report failed as in route_24
     - +0.349 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - clean
     - 0.455
     - release_1.rst
   * - trunk_25
     - tree databases of fe30aed's flow and trials of the tree stage, trunk nets alone, four and six threads
     - detailed route of the trunk alone (trials 1, 4 and 5)
     - not timed
     - not timed
     - not timed
     - 930 (trial 1), 26 (trial 4), trunk alone
     - 180 (trial 1), 0 (trial 4), trunk alone
     - not measured
     - trunk_25.rst
   * - eco_25
     - 449e021's ECO stage on a copy of fe30aed's route database, four threads
     - ECO with a two-buffer edit, held route and wire comparison
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 after the second attempt
     - not measured
     - eco_25.rst
   * - route_25
     - a44ebe6, fresh clone beside the locked limits, empty build folder, eight threads
     - SIGNOFF PASS (29 passed); project's checks passed but the trunk report (7,119 lines over 257 nets); every clock sink within limits; ECO resized one cell and cut 3 trunk nets, one opens round
     - +0.393 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - clean
     - 0.454
     - route_25.rst
   * - release_2
     - 2eea7ae on route_25's build (ECO stage and everything after it run again), eight threads, --release
     - SIGNOFF PASS with the release bars (30 passed, record 27 of 27); project checks passed but the trunk report (6,174 of 9,025 lines, new form); ECO held 43,473 nets, 0 trunk nets changed, no opens round
     - +0.392 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - clean
     - 0.454
     - release_2.rst
   * - trunk_26_pins
     - d6229fe's pin survey on trunk_25's trial 4 database (read only), two threads
     - every trunk pin tabulated: 1,200 of 1,227 jog, 639 of them on nets joined below met4, every pin at a met4 strap jogged
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - not measured
     - trunk_26_pins.rst
   * - trunk_26_columns
     - 5e21faa on trunk_25's tree database (trunk cells moved to free met4 columns), trunk nets alone, four threads
     - detailed route of the trunk alone on met4 and met5, five iterations, not converged (3,908 violations, 25 outside the gain table)
     - not timed
     - not timed
     - not timed
     - 18, trunk alone
     - 3,908, trunk alone
     - not measured
     - trunk_26_columns.rst
   * - trunk_26
     - trunk stage scripts of ``2d85da1`` on tree databases of release_2's flow (reach 60 and 80 um, trial 3's tree), trunk nets alone, four threads
     - trunk stage with diodes, FIXED wiring, extraction and clock check over every sink (reach 80 um with the strap cut: three rounds clean, 16 diodes, insertion 3.178 ns and skew 0.569 ns at ss)
     - not timed
     - not timed
     - not timed
     - 147 (27, 120), trunk alone, strap cut
     - 0 in every round, trunk alone (71 and 2 left on the uncut grid)
     - not measured
     - trunk_26.rst
   * - route_26
     - 2d85da1, fresh clone beside the locked limits, empty build folder, eight threads (trunk stage at four), --record; took a810dce and 2ccec8a before its global route stage
     - trunk stage clean (three rounds, 16 diodes, every sink within the clock limits); global route stage failed its placement check (DPL-0033) after repair, stopped there
     - +0.157 (global route, after repair)
     - 0
     - +0.057 (global route, after repair)
     - 108 (second global route)
     - not routed
     - not measured
     - route_26.rst
   * - route_27
     - 80d9bfc, fresh clone beside the locked limits, empty build folder, eight threads, TRUNK_PREROUTE=0, --record; took 604bd45 before its global route and up to c95706c before its checks
     - sign-off: SIGNOFF FAIL (clocks: 275 ps at tt at a pclk register on a branch net), goals open (latency 537 cycles); clock check failed (clk transition 0.569 ns at ss, pclk skew 0.613 ns), trunk report failed
     - +0.065
     - 0
     - +0.084
     - 0 (global route)
     - 0
     - 0.456
     - route_27.rst
   * - route_28
     - 604bd45, fresh clone beside the locked limits, empty build folder, six threads (trunk stage at four), --record; restarted at the trunk stage on c95706c
     - trunk stage clean (10 diodes); global route stage passed its placement check; route stage stopped at DRT-0155 on the trunk's met5 guides
     - +0.168 (global route, after repair)
     - 0
     - -0.249 (global route, after repair)
     - 752 (second global route)
     - not routed
     - not measured
     - route_28.rst
   * - eco_27
     - d2825b0 on a copy of route_27's build, ECO stage and everything after it run again (first form of the branch-net move, 6782933), --record
     - sign-off: SIGNOFF FAIL (routing and DRC: one met1 spacing fault beside a held net; clocks: 151.4 ps at tt); pclk skew 0.182 ns at ss
     - +0.065
     - 0
     - +0.084
     - 0 (global route)
     - 1 (sign-off routing check)
     - 0.456
     - route_27.rst
   * - eco_27b
     - 7c450c6 on a copy of route_27's build, ECO stage and everything after it run again, --record; second sign-off pass at 6579966 with the clock slew row pending (SIGNOFF OPEN, record 27 of 27)
     - sign-off: SIGNOFF FAIL on clocks (151.4 ps at tt on one APB leaf), goals open (latency); clock check failed (clk transition 0.569 ns at ss), trunk report failed; every other check passed
     - +0.065
     - 0
     - +0.084
     - 0 (global route)
     - 0
     - 0.456
     - route_27.rst
   * - eco_27c
     - trial on a copy of route_27's build: eco_27b's ECO stage with the 13 APB dummy loads over 50 um moved beside their drivers, not committed
     - ECO stopped on pins without access (DRT-1231) in all three attempts
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - route_27.rst
   * - route_29
     - 355f968 on a copy of route_27's build, tree stage and everything after it run again, eight threads, TRUNK_PREROUTE=0, --record; its ECO stage failed in three attempts, was tried with 579f2de and a keep-away form, and ran clean with 4082cea's five attempts (fourth attempt), after which make signoff ran at six threads
     - sign-off: SIGNOFF FAIL on clocks (only the pending clock slew row, nothing failing under it: 130.8 ps at tt), goals open (latency); clock check failed (clk skew 0.623 ns and transition 0.547 ns at ss), trunk report failed
     - +0.162
     - 0
     - +0.085
     - 0 (global route)
     - 0
     - 0.456
     - route_29.rst
   * - route_30
     - 0172089 on a copy of route_29's build without its route and ECO results, tree stage and global route at six threads, the rest at eight, TRUNK_PREROUTE=0, --record; took 4082cea before its ECO stage; second sign-off pass at 8da562b with the clock slew and clock-net transition rows taken out
     - sign-off: SIGNOFF FAIL on clocks (only the pending clock slew row, nothing failing under it: 139.1 ps at tt), goals open (latency); second pass SIGNOFF OPEN (29 passed, open: goals, record 27 of 27); clock check passed; trunk report failed; every other check passed
     - +0.031
     - 0
     - +0.088
     - 0 (global route)
     - 0
     - 0.457
     - route_30.rst
   * - eco_29a
     - 579f2de trial on a copy of route_29's build: ECO stage with the nets of every cell within 3 um of a violation released as well
     - ECO stopped by hand after 4, 4, 16 and 28 violations in four attempts; the form was taken back in 4082cea
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - route_29.rst
   * - eco_29b
     - trial on a copy of route_29's build, not committed: ECO stage keeping new cells 5 um from the changed cell nearest a violation
     - 4 and 8 violations, third attempt stopped on RSZ-3003 (the kept cell was the slow net's driver, held dont_touch, so its buffer could not be inserted)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - route_29.rst
   * - lanes_1
     - 318d134, bench and checkers from a four-lane copy of the package
     - bench with both checkers at four lanes, and four bad inputs of the figure check
     - 
     - 
     - 
     - not routed
     - not routed
     - not measured
     - lanes_1.rst
   * - route_31
     - 49eb7e8, empty build, eight threads, TRUNK_PREROUTE=0, --record
     - sign-off: SIGNOFF OPEN (28 passed, open: goals, the latency row); clock check passed; trunk report failed; every database byte for byte route_30's
     - +0.031
     - 0
     - +0.088
     - 0 (global route)
     - 0
     - 0.457
     - route_31.rst
   * - route_32
     - 18a1af9, TRUNK_PREROUTE=1, copy of route_31's build through scan, trial
     - route stage with the trunk held: routed, 909 violations after eleven iterations of the first detailed route, stopped by hand
     - +0.261 (global route)
     - 0 (global route)
     - +0.049 (global route)
     - 59, 704 after the antenna repair
     - not finished
     - not measured
     - route_32.rst
