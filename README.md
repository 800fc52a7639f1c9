# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

<img src="runs/route_24.png" alt="final layout of route_24 (commit 52bbf02)" width="640">

## Status

The block is **not signed off**: the sign-off command passes, but one of
the project's own checks, the clock-trunk report, fails. Release 1.0 is
this state, released as not signed off with the trunk report open: its
release run, release_1 (`a887474`, the same flow inputs as route_24, from
an empty build folder), passed the release bars with `SIGNOFF PASS`
(`runs/release_1.rst`). Release 1.0 is tag `v1.0` on `fbc1a59`, whose
checkout a second release pass judged with the same result. The
hand-off views are those that `make handoff` builds from its final
database (`doc/integration.rst`).

The latest run is **route_24**: `make signoff SIGNOFF_ARGS=--record` at
eight threads in a fresh clone of `52bbf02` beside the locked limits, with
an empty build folder (`runs/route_24.rst`). Its flow inputs are those of
`f74d843`. The sign-off command ended

    SIGNOFF PASS nakhodka_drm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and `signoff run --release` on the same build also passed. Every project
check passed but the trunk report, which failed with 7,433 lines over the
257 trunk nets, because the clock trunk is routed with the other nets on
met1 to met4 and not on met4 and met5 at double width and spacing. Its
pre-route stage (`flow/trunk.py`) is off by default, since none of its
attempts reached every trunk pin (route_6a to 6c, route_12's tree); the
trunk report's row in `signoff/pending` gives the figures and the cause.

route_24 closed the two misses of route_21 (`cdb1919`, SIGNOFF OPEN): no
pin is over the 1.0 ns slew limit at any corner (route_21: eight, up to
1.28 ns), and the floorplan check passes on the final database (route_21:
c0's `din0[30]` from 331 um). The tree stage added 157 hold buffers against
497 in route_21, because the flow now times the fast corner with Liberty
copies scaled by the fast role's derates (`flow/derates.tcl`,
`runs/derates_23.rst`). The ECO found nothing to repair and changed no
cell and no wire. The figures in the table below are route_24's unless the
row says otherwise, and `runs/runs.rst` lists every run.

RTL freeze holds from commit `00fc1a2`. The floorplan was revised after
route_3: the outer strips are routing corridors held free of cells, all logic
sits in the spine, the channels and the east bay, every SRAM input on a
macro's outer half is driven from the outer end of its channel, and every net
but the clock trunk is routed on met1 to met4 (design plan, Floorplan;
design review R13 to R22).

## Targets

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.349 ns setup slack, sign-off timing (route_21, `cdb1919`: +0.378) | route_24 (`52bbf02`) |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.075 ns at ff, +0.336 at ss, sign-off timing | route_24 (`52bbf02`) |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_24 (`52bbf02`) |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload`, in route_24 (`52bbf02`) sign-off |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench, in route_24 (`52bbf02`) sign-off |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap`, in route_24 (`52bbf02`) sign-off |
| lanes | 4 to 8 | 8 | bench, in route_24 (`52bbf02`) sign-off |
| outline | die area at most 5,700,000 um2, aspect 1.9 to 2.1 | 5,688,981 um2, 1.988 (core 3,342.4 x 1,670.1 um) | route_24 (`52bbf02`), floorplan check |
| spine, corridors | logic off the outer strips | spine 668.1 um, corridors with no row or cell | route_24 (`52bbf02`), floorplan check |
| signals | met1 to met4 | no net outside the trunk has met5 wire | route_24 (`52bbf02`), `make layer-check` |
| SRAM input drivers | within 100 um, 330 um along a corridor | all on the placed and the final database | route_24 (`52bbf02`), floorplan check |
| skew | 0.6 ns | 0.475 ns at ss, 0.239 at tt, 0.152 at ff | route_24 (`52bbf02`), `make clock-check` |
| insertion delay | 3.5 ns | 3.450 ns at ss, 1.819 at tt, 1.197 at ff; SRAM clock pins 2.924 to 3.547 at ss | route_24 (`52bbf02`), `make clock-check` |
| clock slew at tt | 150 ps | 136 ps, none of 6,575 clock pins over (route_19: 160.02 ps at 2 pins) | route_24 (`52bbf02`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 7,433 failing lines of the trunk report over 257 trunk nets; the pre-route reached 85 of 142 nets in route_6c and 161 of 262 on route_12's tree | route_24 (`52bbf02`), route_6a to 6c (`9738091`), route_12 tree (`3a231e2`) |
| antenna | kit rules | no net over the ratio, 4,094 diodes | route_24 (`52bbf02`), sign-off antenna |
| slew, capacitance | Liberty and SDC limits, 1.0 ns data slew | no pin over at any corner, worst 0.639 ns at ss (an SRAM `addr1`) | route_24 (`52bbf02`), sign-off electrical |
| hold buffers at the tree stage | fixed at the cause | 157 (route_21: 497); the flow timed the fast corner with the slow corner's derates, and times it with its own since `f74d843` | route_24 (`52bbf02`) tree stage, `runs/derates_23.rst` |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops shift, and scan_in changes no flop in functional mode | route_24 (`52bbf02`), `make scan-check` |
| static IR drop per rail | 2% | 0.677% (12.2 mV) VPWR, 0.667% (12 mV) VGND, at 104.0 mW, fed at the met5 strap ends only | route_24 (`52bbf02`) |
| routing rules | router's checker | clean | route_24 (`52bbf02`) |
| DRC | kit deck | clean (KLayout deck; density not checked), SRAMs as black boxes | route_24 (`52bbf02`) |
| LVS | kit deck | clean, SRAMs as black boxes | route_24 (`52bbf02`) |
| opens | none | none in the extracted networks of every corner, terminals counted | route_24 (`52bbf02`), `make open-check` |
| coverage | 90% of lines and branches | 100% of 1,010 lines and 379 branches | sign-off `coverage` in route_24 (`52bbf02`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` in route_24 (`52bbf02`) |

Other rates are printed by their own bench runs (route_24 (`52bbf02`), sign-off): 1,862 REs per 1,000 cycles
for one-subframe 16QAM windows, 2,000 for one-subframe QPSK windows, 1,726 for
one-subframe blocks alternating QPSK and 16QAM on alternating processes, and
1,010 for a 16QAM window during the other block's readout, where lanes and
readout take turns on read port 1.

Macro timing and power rest on the SRAMs' typical-only views and are
estimates. The block is flat, so flat timing across levels does not apply.

## RTL freeze

The RTL is frozen from commit `00fc1a2`, the last RTL change, which the
sign-off rtl check called for. From then on an RTL change needs a reason from
a report, a review or a failing test, written in its commit message.

## Tools

The project needs the machine's sign-off command `signoff` (1.6 or later),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
`sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, case check, the sign-off function checks with coverage and mutants, the four-state check, the bench with its two checkers bound in, the derate copies' self-test, synthesis through placement, the floorplan check and its self-test, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make assertions` | the bench again with the soft-buffer order and crossing-edge checkers |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow/` |
| `make handoff` | the hand-off views in `build/flow/handoff/` from the routed database, with the pin and port-timing checks (`doc/integration.rst`); `make handoff-selftest` shows both checks refusing a bad input |
| `make signoff` | rebuilds to GDS and hand-off views, runs the project's own checks (four-state simulation, checkers, floorplan, clock tree, opens in the extracted networks, signal layers, trunk report, scan shift) and the whole sign-off run; `SIGNOFF_ARGS=--record` records it |

`TRUNK_PREROUTE=1` on any make command turns on the trunk's pre-route on met4
and met5 (`flow/trunk.py`), which is off by default (`runs/route_6.rst`).

The clock probe reads one flow database at one corner and prints the
register and macro clock pins over 150 ps (tt) or the clock arrivals of the
free and gated registers (ss, ff). It is run from the repository's root:

```
PROBE_BUILD=build PROBE_DB=5_1_grt PROBE_CORNER=tt PROBE_PARASITICS=global_route \
  PROBE_OUT=/tmp/probe openroad -no_init -no_splash -exit scripts/clock_probe.tcl
```

`PROBE_PARASITICS` is `placement`, `global_route` (a fresh global route with
the flow's settings), `guides` (the database's own global-route guides,
which stops with an error on a database without them) or the path of a
SPEF.

`build/` may be a link to a scratch disk. Every result is rebuilt from
committed files, and a stage is redone when the content of its inputs
changes. A complete `make signoff` from an empty build folder took 2 hours
16 minutes at eight threads in route_24 (`52bbf02`): 1 hour 37 minutes to
the final database, of which the route stage took 78 minutes, then the
project's checks and the sign-off command (`runs/route_24.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, `tb/assertions/` its checkers, and `tb/xcheck/` the four-state check in Icarus |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` by mode, `synth.sdc` with the clocks for synthesis |
| `flow/` | the long-life view, ORFS synthesis settings and the project's Tcl stages |
| `checks/` | the project's own checks of the layout |
| `scripts/` | the test and sign-off sequences, the run excerpts, the clock probe (`scripts/clock_probe.tcl`, clock slew and arrivals of a flow database at one corner) and two analysis scripts outside make: `scripts/hold_trace.tcl` (hold endpoints of the tree stage by cause) and `scripts/gr_detours.tcl` (every net's global-route wire length after each step of the global route stage) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification, the design review and the integration manual |
| `runs/` | the run table, run records and layout pictures |

## Open items

`signoff/pending` holds the one miss of the latest run (route_24,
`52bbf02`), the trunk report, with its figure and cause. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew and insertion delay at every corner),
`checks/signal_layers.tcl`, `checks/trunk_report.tcl`,
`checks/spef_opens.py`, `checks/scan_shift.tcl` and
`flow/check_floorplan.tcl`. The runs named below are those of
`runs/runs.rst`: route_24 ran `52bbf02`, route_21 `cdb1919`, route_19
`47fa71d` with the ECO of `a788654`, route_18 the flow of `f7cc6d6`,
route_16 the tree of `c618d96`, route_12's tree `3a231e2`, route_6a to 6c
`9738091`, route_10 `368f82c`, route_3 `8d7fac6` (its ECO, route_3c) and
route_22 `616c24a`. Open and known:

- Not signed off: the trunk report fails in route_24 (below), although the
  sign-off command passes.
- The gain table's centre is 90 to 101% covered by cells on the global
  route stage's database (40 um windows), where the 84 clock gates and
  their clkbuf_16 stand. Every incremental global route there (after the
  antenna repair's diodes, after the timing repair's buffers) sends nets
  round detours. route_18's and route_19's clock slew misses and the
  `_0904_` net of route_19 and route_21 are such detours. Nothing in the
  flow bounds a net's routed length. From `6a8a110` the ECO buffers a net
  that stays over the slew limit, and the ECO does not repair clock nets.
  route_24 had no such net, so that repair has not yet run in a complete
  run (eco_21 is its trial).
- Insertion delay at ss is 3.450 ns against 3.5 in route_24 (route_21:
  3.488, route_22: 3.494), a margin of 50 ps or less in every run since
  route_19.
- The ECO's detailed route cut trunk nets that it did not change (five in
  route_21, nine in route_19, eight in route_18), and the opens rounds
  routed them again. route_24's ECO found nothing to repair and changed no
  wire, so it did not show this, but the cause is not fixed: an ECO that
  does repair will reroute nets beside its edits. Its detailed route also
  stopped on a pin without access point on an untouched flop in every run
  before route_21 (DRT-1231); the next attempt reroutes the nets beside it.
- The project's clock check judges insertion delay and skew at register
  clock pins and only reports the SRAMs' clock pins, which arrive at 2.924
  to 3.547 ns at ss in route_24 (route_21: up to 3.500 ns), above the
  3.5 ns insertion limit if that limit is read to cover macro clock pins.
  The SRAM clock buffers are fed from the net above a leaf buffer, and a
  second buffer stands beside a pin more than 250 um away.
- The clock trunk is not on met4 and met5 at double width. The pre-route
  stage reached every pin of 85 of 142 trunk nets in route_6c, when the 84
  gates sat in one cluster, and of 161 of 262 on route_12's tree, where each
  gate's branch to its group buffers is a trunk net and 76 of those 84
  branches were left (`runs/route_6.rst`). The routed attempt of route_6c
  stopped on a trunk buffer's pin without access (DRT-1231). The pre-route is
  off by default, and the trunk report fails (7,433 lines in route_24,
  7,177 in route_21).
- Met4 trunk segments under the double spacing: one in route_3 (0.47 um
  from `net1049`, against 0.6), 12 in route_21, none of 680 in route_24.
  The runs with such segments had an ECO that routed again (route_21:
  6 nets and three opens rounds), and route_24's ECO routed nothing, so the
  likely cause is the ECO's detailed route laying a neighbour's wire at the
  default spacing beside a trunk wire that it does not reroute. This was
  inferred from the three runs and not confirmed on a database, because
  neither route_3's nor route_21's is kept.
- Hold buffers at the tree stage: 157 in route_24, against 443 in route_18
  and route_19 and 497 in route_21. Most of the earlier ones came from the
  flow timing the fast corner with the slow corner's derates, since its one
  SDC is read once for both corners (`runs/hold_trace.rst`). From
  `f74d843` the fast corner's Liberty copies are scaled by the fast role's
  derates over the slow role's (`runs/derates_23.rst`). In the flow's
  two-corner session the port budgets' reference register is picked near
  the mean arrival of both corners at once, so slow-corner setup at up to
  332 endpoints differs from one corner alone by up to 0.022 ns (route_21's
  database).
- The opens check (`checks/spef_opens.py`) judged only the pins that a
  SPEF listed until `2e6e093`, so a net cut from one of its terminals passed
  it (route_16's `pclk`). Runs before that commit were judged that way.
- The sign-off command prints a clock skew figure that it does not judge and
  that is not the spread over register clock pins that the project's check
  takes.
- One mutant (`walk_dummy[16]` stuck at 1) survives. By the column pattern
  of the subblock interleaver, column 16 holds a dummy for every code block
  size of the table (the number of dummies is 4, 12, 20 or 28), so the mutant
  looks equivalent; this is argued here, not proved by a tool.
- `window_change_groups` passes even with the hazard compare removed,
  because its shared groups are read one edge after their writes; the
  soft-buffer order checker and `r1_window_change` catch that fault.
- Core events raised during a reset flush are not recorded, as the interface
  specification states.
- The scan bench's functional phase (the assertion behind the scan_in
  multicycle) runs one pattern for 16 cycles with the other inputs idle, in
  two-state simulation (`runs/scan_bench_1.rst`).
- The timing models carry no minimum clock-to-output (`runs/handoff_2.rst`).
- The flow, check and test scripts and the documents were read once against
  the plan's style (brief reference-manual documents, few lower-case label
  comments, plain tool commands). The comments added since then for the
  tree, route and ECO stages are longer than that style asks.
