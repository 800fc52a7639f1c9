# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

<img src="runs/release_2.png" alt="final layout of release_2 (commit 2eea7ae)" width="640">

## Status

The block is **not signed off**. Releases 1.0 and 1.1 pass the sign-off
command, but one of the project's own checks, the clock-trunk report, fails,
because in those releases the clock trunk is routed with the other nets on
met1 to met4. That row stays in `signoff/pending`.

Since release 1.1 the flow has a trunk stage, on by default, that routes the
trunk alone on met4 and met5 at the double rule, with diodes of its own,
before any other net (`runs/trunk_26.rst`). On the trunk alone every round is
clean and every clock sink is within the limits at every corner, but the
pins still jog on met1 to met3 (4,477 failing lines of the trunk report),
and the first full run with the stage, route_26 (`2d85da1`, with `a810dce`
and `2ccec8a` taken before its global route), stopped in the global route
stage: the trunk's congestion in the gain table left overflow, and the
stage failed its placement check after repair (`runs/route_26.rst`).
Release 1.2 was therefore not made, and main does not yet complete
`make signoff`. `TRUNK_PREROUTE=0` gives the trunk back to the routers, but
with the tree of main (80 um reach) that form was judged only at global
route, where it missed the insertion delay limit (3.741 ns at ss, trunk_26's
trial on a copy of release_2's build at `2eea7ae` with the tree stage of
`3857f4e` and an 80 um reach).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `fbc1a59` | release_1, `--release` from an empty build of `a887474` (route_24's flow), second pass on `fbc1a59` | SIGNOFF PASS; not signed off (trunk report) |
| 1.1 | `2eea7ae` | route_25 (`--record`, empty build of `a44ebe6`), then release_2 (`--release` on route_25's build moved to `2eea7ae`, ECO stage onward run again) | SIGNOFF PASS (30 passed, record 27 of 27); not signed off (trunk report, 6,174 failing lines) |

Releases are named by commit. A tag made for release 1.0 was local to one
checkout and does not travel with a clone.

The latest complete run is still **route_25**: `make signoff SIGNOFF_ARGS=--record`
at eight threads in a fresh clone of `a44ebe6` beside the locked limits,
with an empty build folder (`runs/route_25.rst`). The sign-off command ended

    SIGNOFF PASS nakhodka_drm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project check passed but the trunk report (7,119 failing lines
over the 257 trunk nets). route_25 is the first run whose clock check
judges every sink of `clk` and `pclk`, SRAM clock pins included. Against
route_24, whose SRAM clock pins reached 3.547 ns at ss (over the 3.5 ns
limit, with 0.623 ns of skew over all sinks), the tree stage now feeds the
far SRAM clock pin one level up with a buffer halfway, and route_25 has an
insertion delay of 3.421 ns and a skew of 0.569 ns over all sinks at ss.
Its ECO resized one cell and cut three trunk nets that it had not touched,
which showed the cause of the trunk spacing faults seen after earlier ECOs
(`runs/route_25.rst`). The ECO stage now holds every other net during its
route and fails on any trunk net changed (`449e021`, `runs/eco_25.rst`).
Release 1.1 is `2eea7ae`, judged by release_2 (`runs/release_2.rst`):
`SIGNOFF PASS nakhodka_drm: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with the ECO's route held (0 trunk nets changed), every
clock sink within the limits (insertion delay 3.413 ns at ss, 87 ps of
margin) and the trunk report failing in its new form (6,174 of 9,025
lines). The figures in the table below are route_25's unless the row says
otherwise, and `runs/runs.rst` lists every run.

## Targets

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.393 ns setup slack, sign-off timing (route_24: +0.349) | route_25 (`a44ebe6`) |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.078 ns at ff, +0.334 at ss, sign-off timing | route_25 (`a44ebe6`) |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_25 (`a44ebe6`) |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload`, in route_25 (`a44ebe6`) sign-off |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench, in route_25 (`a44ebe6`) sign-off |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap`, in route_25 (`a44ebe6`) sign-off |
| lanes | 4 to 8 | 8 | bench, in route_25 (`a44ebe6`) sign-off |
| outline | die area at most 5,700,000 um2, aspect 1.9 to 2.1 | 5,688,981 um2, 1.988 (core 3,342.4 x 1,670.1 um) | route_25 (`a44ebe6`), floorplan check |
| spine, corridors | logic off the outer strips | spine 668.1 um, corridors with no row or cell | route_25 (`a44ebe6`), floorplan check |
| signals | met1 to met4 | no net outside the trunk has met5 wire | route_25 (`a44ebe6`), `make layer-check` |
| SRAM input drivers | within 100 um, 330 um along a corridor | all on the placed and the final database | route_25 (`a44ebe6`), floorplan check |
| skew, every sink of `clk` and `pclk` | 0.6 ns | `clk` 0.569 ns at ss (set by bank 3's `clk1`), 0.283 at tt, 0.181 at ff; `pclk` 0.291, 0.159, 0.106 | route_25 (`a44ebe6`), `make clock-check` |
| insertion delay, every sink | 3.5 ns | `clk` 3.421 ns at ss (79 ps of margin), 1.798 at tt, 1.183 at ff, SRAM clock pins 2.852 to 3.263 at ss; `pclk` 2.356 at ss (route_24: 3.547 at an SRAM pin, over) | route_25 (`a44ebe6`), `make clock-check` |
| clock slew at tt | 150 ps | 133 ps | route_25 (`a44ebe6`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 7,119 failing lines of the trunk report over 257 trunk nets; the trunk stage's route of the trunk alone has 35.2 mm on met4 and 15.4 mm on met5 at the double rule, no routing violation and no trunk net over the antenna ratio, but 4,477 failing lines (jogs on met1 to met3 at the pins) | route_25 (`a44ebe6`); trunk_26 and route_26's trunk stage (`2d85da1`) |
| antenna | kit rules | no net over the ratio, 3,958 diodes | route_25 (`a44ebe6`), sign-off antenna |
| slew, capacitance | Liberty and SDC limits, 1.0 ns data slew | no pin over at any corner, worst 0.459 ns at ss (bank 7's `addr1[1]`) | route_25 (`a44ebe6`), sign-off electrical |
| hold buffers at the tree stage | fixed at the cause | 155 (route_21: 497) | route_25 (`a44ebe6`) tree stage, `runs/derates_23.rst` |
| ECO | leaves the trunk and every net outside its log unchanged | held route and wire comparison from `449e021`: 0 trunk nets and 0 unlogged nets changed on a two-buffer edit (257 and 27 without the hold); route_25's ECO, before it, cut 3 trunk nets | eco_25 (route database of `fe30aed`'s flow), route_25 (`a44ebe6`) |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops shift, and scan_in changes no flop in functional mode | route_25 (`a44ebe6`), `make scan-check` |
| static IR drop per rail | 2% | 0.677% (12.2 mV) VPWR, 0.667% (12 mV) VGND, at 104.0 mW, fed at the met5 strap ends only | route_25 (`a44ebe6`) |
| routing rules | router's checker | clean | route_25 (`a44ebe6`) |
| DRC | kit deck | clean (KLayout deck; density not checked), SRAMs as black boxes | route_25 (`a44ebe6`) |
| LVS | kit deck | clean, SRAMs as black boxes | route_25 (`a44ebe6`) |
| opens | none | none in the extracted networks of every corner, terminals counted | route_25 (`a44ebe6`), `make open-check` |
| coverage | 90% of lines and branches | 100% of 1,010 lines and 379 branches | sign-off `coverage` in route_25 (`a44ebe6`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` in route_25 (`a44ebe6`) |

Other rates are printed by their own bench runs (route_25 (`a44ebe6`),
sign-off), each over its whole case. `onesub_qpsk` and `onesub_16qam` run two
blocks of three one-subframe windows each, and the second block starts during
the first block's readout. They give 2,000 REs per 1,000 cycles in QPSK and
1,862 in 16QAM. `b2b_blocks` gives 1,726 over six one-subframe blocks
alternating QPSK and 16QAM on alternating processes, start-up included, where
the first two blocks wait for no readout of their own process.
`readout_overlap` gives 1,010 for a 16QAM window during the other block's
readout, where lanes and readout take turns on read port 1. The steady-state
rates are those of "Nakhodka-DRM interface", section Throughput and latency:
1.938 REs per cycle for 16QAM windows back to back and 1.671 for the
alternating blocks from the third block on.

Macro timing and power rest on the SRAMs' typical-only views and are
estimates. The block is flat, so flat timing across levels does not apply.

## RTL freeze

The RTL is frozen from commit `00fc1a2`, which the sign-off rtl check called
for. From then on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The last RTL change is
`ab3db46`: the event crossing drops core events while the core side sees a
descriptor FIFO flush, for the failing bench case `flush_event`.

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

The trunk stage (`make trunk`, `build/flow/4_4_trunk.odb`) routes the clock
trunk alone on met4 and met5 at the double rule before any other net and is
on by default. `TRUNK_PREROUTE=0` on any make command leaves the trunk to the
routers with the other nets instead, as in releases 1.0 and 1.1
(`runs/trunk_26.rst`).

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
project's checks and the sign-off command (`runs/route_24.rst`). route_25
(`a44ebe6`) took 3 hours 53 minutes beside a second flow build and trials
on the same machine, its route stage 110 minutes.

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
| `scripts/` | the test and sign-off sequences, the run excerpts, the clock probe (`scripts/clock_probe.tcl`, clock slew and arrivals of a flow database at one corner) the trunk trials of trunk_25 (`scripts/trunk_trial/`), and two analysis scripts outside make: `scripts/hold_trace.tcl` (hold endpoints of the tree stage by cause) and `scripts/gr_detours.tcl` (every net's global-route wire length after each step of the global route stage) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification, the design review and the integration manual |
| `runs/` | the run table, run records and layout pictures |

## Open items

`signoff/pending` holds the one miss of the latest run (release_2,
`2eea7ae`), the trunk report, with its figure and cause. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew and insertion delay over every clock sink at
every corner), `checks/signal_layers.tcl`, `checks/trunk_report.tcl`,
`checks/spef_opens.py`, `checks/scan_shift.tcl`, `checks/eco_wires.tcl` (the
ECO stage's wire comparison) and `flow/check_floorplan.tcl`. The runs named
below are those of `runs/runs.rst`: route_25 ran `a44ebe6`, route_24
`52bbf02`, route_21 `cdb1919`, route_19 `47fa71d` with the ECO of
`a788654`, route_18 the flow of `f7cc6d6`, route_16 the tree of `c618d96`,
route_12's tree `3a231e2`, route_6a to 6c `9738091`, route_10 `368f82c`,
route_3 `8d7fac6` (its ECO, route_3c), route_22 `616c24a`, and trunk_25 the
tree databases of `fe30aed`'s flow. Open and known:

- Not signed off: the trunk report fails in release_2 (6,174 lines) and
  route_25 (below), although the sign-off command passes.
- The clock trunk is not on met4 and met5 at double width in any complete
  run. The trunk stage (`TRUNK_PREROUTE=1`) routes it there alone, clean
  and within the clock limits, with jogs on met1 to met3 at the pins
  (trunk_26, route_28). Around the fixed trunk the global route stage
  leaves overflow in the gain table (752 after the antenna repair in
  route_28) and hold at ff at -0.249 ns after repair, and the route stage
  stops at once on the trunk's met5 guides (DRT-0155), so the stage is off
  by default. Holding the trunk's detailed route to met4 and met5 did not
  converge (trunk_26_columns).
- The global router misreads the double rule's track use (GRT-0228, usage
  202 against a limit of 200 in a gcell at the west end of the spine). The
  smallest case was not found: each of the six nets through that gcell
  routes alone without it (`runs/trunk_25.rst`).
- Bank 3's `clk1` is the earliest clock sink at every corner, 0.102 ns
  before the earliest register at ss in route_25, and sets the skew over
  all sinks (0.569 ns against 0.6). The offset is not intended.
- Insertion delay at ss is 3.421 ns against 3.5 in route_25, a margin of
  79 ps (route_24: 50 ps over registers alone).
- route_25's ECO (the code of `a44ebe6`) resized one cell, cut three trunk
  nets that it had not touched (`clk`, `pclk`, `clock_gated_63`), which one
  opens round routed again, and laid the resized cell's output net 0.455 um
  from three met4 trunk segments, against the trunk's 0.6 um spacing. This
  was found on copies of the route and ECO databases (`runs/route_25.rst`).
  From `449e021` the ECO stage holds every net outside its route list and
  fails on any trunk net changed. In release_2 it made the same edit with
  43,473 nets held, changed no trunk net and needed no opens round, but the
  rerouted net again lies 0.455 um from two met4 segments of
  `clock_gated_7`: the hold keeps the other nets' shapes, not the trunk's
  double spacing. The opens rounds (`flow/eco_opens.tcl`) route without the
  hold.
- The ECO's antenna rounds after a held route (`flow/eco_antennas.tcl`)
  have not run in any trial.
- The gain table's centre is 90 to 101% covered by cells on the global
  route stage's database (40 um windows), where the 84 clock gates and
  their clkbuf_16 stand. Every incremental global route there (after the
  antenna repair's diodes, after the timing repair's buffers) sends nets
  round detours. Nothing in the flow bounds a net's routed length. From
  `6a8a110` the ECO buffers a net that stays over the slew limit, and the
  ECO does not repair clock nets.
- Hold buffers at the tree stage: 155 in route_25 and 157 in route_24, against 443 in route_18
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
  that is not the spread over every clock sink that the project's check
  takes (route_24: 0.611 ns against the check's 0.475 over registers and
  0.623 over every sink).
- One mutant (`walk_dummy[16]` stuck at 1) survives. By the column pattern
  of the subblock interleaver, column 16 holds a dummy for every code block
  size of the table (the number of dummies is 4, 12, 20 or 28), so the mutant
  looks equivalent; this is argued here, not proved by a tool.
- `window_change_groups` passes even with the hazard compare removed,
  because its shared groups are read one edge after their writes; the
  soft-buffer order checker and `r1_window_change` catch that fault.
- `flush_event` covers one event kind (a subframe-index fault) raised
  inside a `presetn` flush. The other kinds, and events inside a flush that
  `rst_n` starts, have no case of their own.
- The bench runs eight lanes only, so neither latency case has run at four
  lanes. Its latency figure includes decoder stalls, so `random` (40% stalls)
  reaches 497 cycles and another seed could pass 520 from stalls alone.
- The scan bench's functional phase (the assertion behind the scan_in
  multicycle) runs one pattern for 16 cycles with the other inputs idle, in
  two-state simulation (`runs/scan_bench_1.rst`).
- The timing models carry no minimum clock-to-output (`runs/handoff_2.rst`).
- The flow, check and test scripts and the documents were read once against
  the plan's style (brief reference-manual documents, few lower-case label
  comments, plain tool commands). The comments added since then for the
  tree, route and ECO stages are longer than that style asks.
