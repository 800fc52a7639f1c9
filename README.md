# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

<img src="runs/route_31.png" alt="final layout of route_31 (commit 49eb7e8), the same database as route_30 (4082cea)" width="640">

## Status

The block is **not signed off**. Releases 1.0 and 1.1 pass the sign-off
command but fail the project's clock-trunk report, and no release has been
made since. The latest complete run, route_31 (below), leaves two misses,
each a row of `signoff/pending`:

- the block latency goal: 537 cycles against 520 at eight lanes, now that
  the bench counts from the block's last RE as the requirement does, because
  the blocks share one decoder port (`latency_short_block`); the interface
  specification counts the limit for a block that ends before an earlier
  block's readout has ended from that readout's last beat, a bound that the
  bench does not measure;
- the clock-trunk report: the trunk is routed with the other nets on met1 to
  met4.

The trunk stage, which routes the trunk alone on met4 and met5 before any
other net (`TRUNK_PREROUTE=1`), is off by default: in route_28 the route
stage stopped at once on the trunk's met5 guides (DRT-0155). Since `18a1af9`
the route stage holds the pre-routed trunk as special wiring, and in the
trial route_32 it routed, but its violations fell only to 909 in eleven
iterations, against 22 without the trunk stage, when it was stopped
(`runs/route_32.rst`).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `fbc1a59` | release_1, `--release` from an empty build of `a887474` (route_24's flow), second pass on `fbc1a59` | SIGNOFF PASS; not signed off (trunk report) |
| 1.1 | `2eea7ae` | route_25 (`--record`, empty build of `a44ebe6`), then release_2 (`--release` on route_25's build moved to `2eea7ae`, ECO stage onward run again) | SIGNOFF PASS (30 passed, record 27 of 27); not signed off (trunk report, 6,174 failing lines) |

Releases are named by commit. A tag made for release 1.0 was local to one
checkout and does not travel with a clone.

The latest complete run is **route_31** (`runs/route_31.rst`): `make
signoff SIGNOFF_ARGS=--record` from an empty build folder, in a clone of
`49eb7e8` at eight threads. Its sign-off command ended

    SIGNOFF OPEN nakhodka_drm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

and `make signoff` ended `signoff: 13 passed, 1 failed` (the trunk report).
Every database that it wrote is byte for byte that of route_30
(`runs/route_30.rst`), the run that brought in the current tree stage on
databases copied from earlier builds, with its tree stage and global route
at six threads. That tree stage gives each SRAM clock buffer far from its
feed a driver of its own and brings early SRAM clock pins to the median
register arrival. The figures in the table below are therefore both runs';
they name route_30 where that run made them first, and `runs/runs.rst`
lists every run. Since `49eb7e8` the head has changed the bench, its
checkers and the four-lane run (`runs/lanes_1.rst`), documents and records,
and nothing that the layout reads.

## Targets

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.031 ns setup slack, sign-off timing, on the port path `apb_penable` to `apb_pslverr` (+0.480 between registers; eco_27b +0.065) | route_30 (`4082cea`) |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.088 ns at ff, +0.390 at ss, sign-off timing | route_30 (`4082cea`) |
| APB clock, shift mode | 40 ns | met in both modes at every corner, with the scan links between `clk` and `pclk` timed with clock latency and hold | route_30 (`4082cea`) |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload`, in route_30 (`4082cea`) sign-off |
| latency, last RE to first output beat | at most 520 cycles | **537 (miss)**, block B of `latency_short_block`, which waits for the rest of block A's readout on the shared decoder port; 497 in `short_after_long` and `random`, 34 in the workload | bench, in route_30 (`4082cea`) sign-off |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap`, in route_30 (`4082cea`) sign-off |
| lanes | 4 to 8 | 8 in the layout; at four lanes all 12 bench runs pass with both checkers, worst block latency 553 cycles against 980, workload 1,776 REs per 1,000 cycles against 1,750 | eight: bench, in route_30 (`4082cea`) sign-off; four: `make assertions-lanes` at `318d134` |
| outline | die area at most 5,700,000 um2, aspect 1.9 to 2.1 | 5,689,759 um2, 1.988 (core 3,342.8 x 1,670.1 um) | route_30 (`4082cea`), floorplan check |
| spine, corridors | logic off the outer strips | spine 668.1 um, corridors with no row or cell | route_30 (`4082cea`), floorplan check |
| signals | met1 to met4 | no net outside the trunk has met5 wire | route_30 (`4082cea`), `make layer-check` |
| SRAM input drivers | within 100 um, 330 um along a corridor | all on the placed and the final database | route_30 (`4082cea`), floorplan check |
| skew, every sink of `clk` and `pclk` | 0.6 ns | `clk` 0.513 ns at ss, 0.271 at tt, 0.181 at ff; `pclk` 0.200, 0.123, 0.077 | route_30 (`4082cea`), `make clock-check` |
| insertion delay, every sink | 3.5 ns | `clk` 3.265 ns at ss, 1.735 at tt, 1.148 at ff, SRAM clock pins 2.752 to 3.213 at ss; `pclk` 2.104 at ss | route_30 (`4082cea`), `make clock-check` |
| clock-net transition, every pin of both clock networks | 0.5 ns at every corner | `clk` 0.466 ns at ss, 0.298 at tt, 0.217 at ff; `pclk` 0.408, 0.267, 0.194 | route_30 (`4082cea`), `make clock-check` |
| clock slew at tt | 150 ps | 139.1 ps (eco_27b: 151.4) | route_30 (`4082cea`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 6,930 of 10,119 lines of the trunk report fail over 265 trunk nets; the trunk stage (off by default) routes the trunk alone there, clean, with 4,905 failing lines (jogs on met1 to met3 at the pins), and the route stage after it routes with the trunk held but had not converged when stopped (909 violations after eleven iterations) | route_30 (`4082cea`); route_28 (`c95706c`); route_32 (`18a1af9`) |
| antenna | kit rules | no net over the ratio, 4,239 diode cells | route_30 (`4082cea`), sign-off antenna |
| slew, capacitance | Liberty and SDC limits, 1.0 ns data slew | no pin over at any corner, worst 0.448 ns at ss (bank 5's `addr1[1]`) | route_30 (`4082cea`), sign-off electrical |
| hold buffers at the tree stage | fixed at the cause | 121 (route_27: 113) | route_30 (`0172089`) tree stage |
| ECO | leaves the trunk and every net outside its log unchanged | one register moved off a branch net, 7 nets rerouted with 43,604 held: 0 trunk nets and 0 unlogged nets changed | route_30 (`4082cea`) |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops shift, and scan_in changes no flop in functional mode | route_30 (`4082cea`), `make scan-check` |
| static IR drop per rail | 2% | 0.682% (12.3 mV) VPWR, 0.672% (12.1 mV) VGND, at 104.7 mW, fed at the met5 strap ends only | route_30 (`4082cea`) |
| routing rules | router's checker | clean | route_30 (`4082cea`) |
| DRC | kit deck | clean (KLayout deck; density not checked), SRAMs as black boxes | route_30 (`4082cea`) |
| LVS | kit deck | clean, SRAMs as black boxes | route_30 (`4082cea`) |
| opens | none | none in the extracted networks of every corner, terminals counted | route_30 (`4082cea`), `make open-check` |
| coverage | 90% of lines and branches | 100% of 1,011 lines and 383 branches | sign-off `coverage` in route_30 (`4082cea`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` in route_30 (`4082cea`) |

Other rates are printed by their own bench runs (route_30 (`4082cea`),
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
| `make check` | the test command: model tests, case check, the sign-off function checks with coverage and mutants, the four-state check, the bench with its two checkers bound in at eight and at four lanes, the derate copies' self-test, synthesis through placement, the floorplan check and its self-test, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make assertions` | the bench again with the soft-buffer order and crossing-edge checkers |
| `make assertions-lanes` | the same at four lanes, with the four-lane latency (980 cycles) and workload (1,750 REs per 1,000 cycles) limits, after the figure check refuses its bad cases |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow/` |
| `make handoff` | the hand-off views in `build/flow/handoff/` from the routed database, with the pin and port-timing checks (`doc/integration.rst`); `make handoff-selftest` shows both checks refusing a bad input |
| `make signoff` | rebuilds to GDS and hand-off views, runs the project's own checks (four-state simulation, checkers, floorplan, clock tree, opens in the extracted networks, signal layers, trunk report, scan shift) and the whole sign-off run; `SIGNOFF_ARGS=--record` records it |

With `TRUNK_PREROUTE=1` on any make command, the trunk stage (`make trunk`,
`build/flow/4_4_trunk.odb`) routes the clock trunk alone on met4 and met5 at
the double rule before any other net (`runs/trunk_26.rst`). It is off by
default, since no run has yet completed the route stage after it
(route_32 was stopped with 909 violations left), and the trunk is then left
to the routers with the other nets, as in releases 1.0 and 1.1.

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
on the same machine, its route stage 110 minutes. route_27 (`80d9bfc`
moved to `c95706c`) took about 2 hours 35 minutes beside another flow build, its
route stage 114 minutes. route_31 (`49eb7e8`) took about 2 hours 39 minutes
beside a CI run and bench simulations, its route stage 100 minutes, and
wrote the same databases as route_30, whose tree stage and global route ran
at six threads.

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

`signoff/pending` holds the two misses of the latest run (route_31,
`49eb7e8`, the same database as route_30), each with its figure and cause: the latency goal and the trunk
report. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew, insertion delay and clock-net transition over
every clock sink and network pin at every corner), `checks/signal_layers.tcl`, `checks/trunk_report.tcl`,
`checks/spef_opens.py`, `checks/scan_shift.tcl`, `checks/eco_wires.tcl` (the
ECO stage's wire comparison) and `flow/check_floorplan.tcl`. The runs named
below are those of `runs/runs.rst`: route_25 ran `a44ebe6`, route_24
`52bbf02`, route_21 `cdb1919`, route_19 `47fa71d` with the ECO of
`a788654`, route_18 the flow of `f7cc6d6`, route_16 the tree of `c618d96`,
route_12's tree `3a231e2`, route_6a to 6c `9738091`, route_10 `368f82c`,
route_3 `8d7fac6` (its ECO, route_3c), route_22 `616c24a`, and trunk_25 the
tree databases of `fe30aed`'s flow, route_27 `80d9bfc` moved to `c95706c`,
eco_27b `7c450c6`, route_28 `604bd45` moved to `c95706c`, route_29 the tree
of `355f968` with the ECO of `4082cea`, and route_30 `0172089` moved to
`4082cea`. Open and known:

- Not signed off: route_30's latency goal is open and the trunk report
  fails.
- Setup slack at ss is +0.031 ns, on the port path `apb_penable` to
  `apb_pslverr` (eco_27b +0.065, route_29 +0.162), against the port budgets
  of the constraints; paths between registers have +0.480 ns.
- The tree stage's SRAM clock balance and the far SRAM buffers' drivers (`0172089`)
  were judged at global route and in route_30 only; the
  global-route estimate read clk skew 0.11 ns below the routed extraction
  in route_29, so the 0.087 ns left under the skew limit is thin.
- The ECO stage's held detailed route needed four attempts on route_29's
  database (a buf_8 at a gain-table driver met three held nets in turn), and
  the stage stops after five. Releasing the neighbours of a violation, or
  keeping new cells away from it, made it worse (`runs/route_29.rst`).
- The clock trunk is not on met4 and met5 at double width in any complete
  run. The trunk stage (`TRUNK_PREROUTE=1`) routes it there alone, clean
  and within the clock limits, with jogs on met1 to met3 at the pins
  (trunk_26, route_28). Around the fixed trunk the global route stage
  leaves overflow in the gain table (752 after the antenna repair in
  route_28, 704 in route_32), and hold at ff after repair was -0.249 ns in
  route_28 and +0.049 in route_32. The route stage, which stopped at once on the
  trunk's met5 guides in route_28 (DRT-0155), holds the trunk since
  `18a1af9`, and in route_32 it routed but converged slowly (909
  violations after eleven iterations, stopped), so the stage is off by
  default. Holding the trunk's detailed route to met4 and met5 did not
  converge (trunk_26_columns).
- The global router misreads the double rule's track use (GRT-0228, usage
  202 against a limit of 200 in a gcell at the west end of the spine). The
  smallest case was not found: each of the six nets through that gcell
  routes alone without it (`runs/trunk_25.rst`).
- In shift mode a stitch that skipped the lockup latch would still meet
  hold into the first `pclk` flop, because the `clk` tree arrives about 1 ns
  later than the `pclk` tree at ss, so timing alone does not show such a
  stitch.
- The cause of route_26's placement check failure (DPL-0033 on three SRAM
  input drivers) is not confirmed: route_28 passed the check with the
  drivers released to the detailed placement, but no driver was resized.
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
- The sign-off command's bench, coverage and mutants run eight lanes only.
  Four lanes run in `make assertions-lanes`, outside the sign-off command and
  without coverage or mutants. There the 16QAM window during the other
  process's readout is printed, not checked, and the reset sweep of
  `reset_crossing`, timed for eight lanes, puts only three of its sixteen
  resets on the edge that takes the next window.
- The soft-buffer order checker skips a lane read whose bank port readout
  takes at another address.
- The bench's latency figure includes decoder stalls, so `random` (40%
  stalls) reaches 497 cycles and another seed could pass 520 from stalls
  alone.
- The scan bench's functional phase (the assertion behind the scan_in
  multicycle) runs one pattern for 16 cycles with the other inputs idle, in
  two-state simulation (`runs/scan_bench_1.rst`).
- The timing models carry no minimum clock-to-output (`runs/handoff_2.rst`).
- The flow, check and test scripts and the documents were read once against
  the plan's style (brief reference-manual documents, few lower-case label
  comments, plain tool commands). The comments added since then for the
  tree, route and ECO stages are longer than that style asks.
