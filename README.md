# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

<img src="runs/route_16.png" alt="routed layout of route_16 before its ECO stage (commit b4fc98d)" width="640">

## Status

The block is **not signed off**, and release 1.0 has not been tagged. The
latest complete run is **route_10**: `make signoff SIGNOFF_ARGS=--record` in
a fresh clone of commit `368f82c` beside the locked limits, through every
stage to GDS, the hand-off views, the project's checks and the whole
sign-off run (`runs/route_10.rst`). Its verdict is **SIGNOFF FAIL** on one
check, clocks: the clock slew at tt_025C_1v80 is 213.79 ps against 150 ps at
107 of 6,575 clock pins, nearly all behind clock gates of the gain table.
The other 28 checks of the command pass. Of the project's own checks, the
clock check fails on insertion delay at ss (3.642 ns against 3.5) and the
trunk report fails, because the clock trunk is not on met4 and met5. The
figures in the table below are route_10's unless the row says otherwise,
and `runs/runs.rst` lists every run. route_10's database is rebuilt from
commit `368f82c`.

The tree stage and placement have changed since route_10, and the committed
flow (`b4fc98d`) has not been through a complete run. Judged at the global
route stage's database with the clock probe, the changes nearly cleared the
clock slew at tt. Register and macro clock pins over 150 ps numbered none
in route_13 (`bab73f9`) and one (180 ps) in route_14 (`e033cb9`), against 111
in route_10 and 9 in route_12 (`56220c9`). Routed, the insertion delay at ss came to
3.509 ns in route_12 and 3.525 ns in route_13. route_14's tree, which moved
the taps that set it by one stage, has its latest register at 3.494 ns at ss
at global route (route_12: 3.612, route_13: 3.622), but was not routed to
the end. None of these runs reached the sign-off command:
route_12 and route_13 stopped in the ECO stage, and route_14 and route_15
(`c618d96`) stopped at the route stage's placement check
(`runs/route_12.rst` to `runs/route_14.rst`, `runs/tree_12.rst`,
`runs/tree_13.rst`). route_16 (`b4fc98d`, the route stage again from
route_15's global route database at 14 threads) passed that check with
the tie cells' padding taken off, and was stopped in its ECO stage
(`runs/route_16.rst`).

RTL freeze holds from commit `00fc1a2`. The floorplan was revised after
route_3: the outer strips are routing corridors held free of cells, all logic
sits in the spine, the channels and the east bay, every SRAM input on a
macro's outer half is driven from the outer end of its channel, and every net
but the clock trunk is routed on met1 to met4 (design plan, Floorplan;
design review R13 to R22).

## Targets

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.447 ns setup slack, sign-off timing | route_10 (`368f82c`) |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.104 ns, sign-off timing | route_10 (`368f82c`) |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_10 (`368f82c`) |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload`, in route_10 (`368f82c`) sign-off |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench, in route_10 (`368f82c`) sign-off |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap`, in route_10 (`368f82c`) sign-off |
| lanes | 4 to 8 | 8 | bench, in route_10 (`368f82c`) sign-off |
| outline | die area at most 5,700,000 um2, aspect 1.9 to 2.1 | 5,688,981 um2, 1.988 (core 3,342.4 x 1,670.1 um) | route_10 (`368f82c`), floorplan check |
| spine, corridors | logic off the outer strips | spine 668.1 um, corridors 54.4 um with no row or cell | route_10 (`368f82c`), floorplan check |
| signals | met1 to met4 | no net outside the trunk has met5 wire | route_10 (`368f82c`), `make layer-check` |
| SRAM input drivers | within 100 um, 330 um along a corridor | all 306 | route_10 (`368f82c`), floorplan check |
| skew | 0.6 ns | 0.596 ns at ss, 0.288 at tt, 0.185 at ff (route_5, `0c3f82e`: 0.740 at ss) | route_10 (`368f82c`), `make clock-check` |
| insertion delay | 3.5 ns | **3.642 ns at ss (miss)**, 1.924 at tt, 1.261 at ff; routed, by the clock probe on the ECO's extraction at ss: 3.509 ns (route_12, `56220c9`), 3.525 ns (route_13, `bab73f9`) | route_10 (`368f82c`), `make clock-check` |
| clock slew at tt | 150 ps | **213.79 ps at 107 of 6,575 clock pins (miss)**, nearly all behind gain-table clock gates; at the global route stage's database by the clock probe: 9 register and macro clock pins over in route_12 (`56220c9`), none in route_13 (`bab73f9`), one (180 ps) in route_14 (`e033cb9`) | route_10 (`368f82c`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 3,210 failing lines of the trunk report over 178 trunk nets; the pre-route reached 85 of 142 nets in route_6c and 161 of 262 on route_12's tree | route_10 (`368f82c`), route_6a to 6c (`9738091`), route_12 tree (`3a231e2`) |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | met: no net over the antenna ratio after three rounds of repair (37, 5, 0 nets), 3,442 diodes | route_10 (`368f82c`) |
| hold buffers at the tree stage | fixed at the cause | **362, cause not fixed** (154 in route_9, `cd5c276`; 577 in route_4, `3e74f9e`; 408 in route_12, `56220c9`; 469 in route_13, `bab73f9`) | route_10 (`368f82c`) tree stage |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops shift, and scan_in changes no flop in functional mode | route_10 (`368f82c`), `make scan-check` |
| static IR drop per rail | 2% | 0.677% (12.2 mV) VPWR, 0.667% (12 mV) VGND, at 103.9 mW, fed at the met5 strap ends only | route_10 (`368f82c`) |
| routing rules | router's checker | clean | route_10 (`368f82c`) |
| DRC | kit deck | clean (KLayout deck; density not checked), SRAMs as black boxes | route_10 (`368f82c`) |
| LVS | kit deck | clean, SRAMs as black boxes | route_10 (`368f82c`) |
| opens | none | none in the extracted networks of every corner | route_10 (`368f82c`), `make open-check` |
| coverage | 90% of lines and branches | 100% of 1,010 lines and 379 branches | sign-off `coverage` in route_10 (`368f82c`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` in route_10 (`368f82c`) |

Other rates are printed by their own bench runs (route_10 sign-off, `368f82c`): 1,862 REs per 1,000 cycles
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
| `make check` | the test command: model tests, case check, the sign-off function checks with coverage and mutants, the four-state check, the bench with its two checkers bound in, synthesis through placement, the floorplan check and its self-test, and `signoff run --early` on the placed database |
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
the flow's settings) or the path of a SPEF.

`build/` may be a link to a scratch disk. Every result is rebuilt from
committed files, and a stage is redone when the content of its inputs
changes. A complete `make signoff` took about two hours at eight threads
(route_10, `368f82c`). With the present tree the route stage alone took 73
minutes at eight threads (route_12), and nearly two hours beside two other
runs (route_14).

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
| `scripts/` | the test and sign-off sequences, the run excerpts and the clock probe (`scripts/clock_probe.tcl`, clock slew and arrivals of a flow database at one corner) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification, the design review and the integration manual |
| `runs/` | the run table, run records and layout pictures |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The
project's own checks stand in for the targets that the sign-off command does
not measure: `checks/clock_tree.tcl` (skew and insertion delay at every
corner), `checks/signal_layers.tcl`, `checks/trunk_report.tcl`,
`checks/spef_opens.py`, `checks/scan_shift.tcl` and `flow/check_floorplan.tcl`.
Open and known:

- The committed flow has not completed a run. route_14 and route_15 stopped
  at the route stage's last placement check, on a diode of the fourth antenna
  round beside a conb_1 tie cell (DPL-0033). From `b4fc98d` the tie cells'
  padding is taken off before that check, and route_16's route stage then
  passed it, but route_16 was stopped in its ECO stage
  (`runs/route_14.rst`, `runs/route_16.rst`).
- Clock slew at tt, 213.79 ps at 107 clock pins (route_10, `368f82c`), at
  gain-table registers whose group clkbuf_16 stood beside a distant clock
  gate. The tree stage now moves each gate to its registers and drives groups
  of at most 4 within 250 um from clkbuf_16 cells 50 um out, and global
  placement is routability-driven. At the global route stage's database no
  clock pin is over 150 ps in route_13 and one in route_14 (180 ps, on a
  group net that detours in the gain table), but no routed or sign-off
  figure exists for this tree (`runs/tree_12.rst`, `runs/tree_13.rst`).
- Insertion delay 3.642 ns at ss against 3.5 (route_10). Routed, it was
  3.509 ns in route_12 and 3.525 ns in route_13 (clock probe on the ECO's
  extraction at ss). Placement parasitics, by which the tree stage aligns its
  taps, overstate the free taps' routed arrivals by 0.16 to 0.40 ns and
  understate the gated registers' leaf nets, which route far longer in the
  crowded gain table than their Steiner estimate (0.23 ns at the latest
  gated register of route_13). route_14 aligns the free taps at or below the
  target, which takes a stage off the taps that were latest routed, but the
  gated registers of route_13, with no stage, still arrived at 3.517 ns.
  Aligning the gates' tap at global-route parasitics, or splitting the gates'
  leaf nets further, has not been tried.
- The clock trunk is not on met4 and met5 at double width. The pre-route
  stage reached every pin of 85 of 142 trunk nets in route_6c, when the 84
  gates sat in one cluster, and of 161 of 262 on route_12's tree, where each
  gate's branch to its group buffers is a trunk net and 76 of those 84
  branches were left (`runs/route_6.rst`). The routed attempt of route_6c
  stopped on a trunk buffer's pin without access (DRT-1231). The pre-route is
  off by default.
- The ECO stage's detailed route stopped on a pin without access point on a
  net it had not touched, three attempts in a row, in route_12. From
  `c618d96` the nets of the cells beside such a pin are rerouted in the next
  attempt, which routed in a fourth attempt by hand; no complete run has used
  it yet.
- Hold buffers at the tree stage (408 in route_12, 469 in route_13) have not
  been traced to their paths.
- The sign-off command prints a clock skew figure of 0.721 ns in route_10 (`368f82c`),
  which it does not judge and which is not the spread over register clock
  pins that the project's check takes (0.596 ns).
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
