# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![routed layout](runs/route_10.png)

## Status

The block is **not signed off**. The latest complete run is **route_10**:
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit `368f82c`
beside the locked limits, through every stage to GDS, the hand-off views, the
project's checks and the whole sign-off run (`runs/route_10.rst`). Its
verdict is **SIGNOFF FAIL** on one check, clocks: the clock slew at
tt_025C_1v80 is 213.79 ps against 150 ps at 107 of 6,575 clock
pins, nearly all behind clock gates of the gain table. The other 28 checks of the
command pass, among them antenna, structure, crossings, grid and IR, which
failed or stood open in route_5 or route_9. Of the project's own checks, the
clock check fails on insertion delay at ss (3.642 ns against 3.5, skew
0.596 ns within 0.6) and the trunk report fails, because the clock trunk is
not on met4 and met5. The figures below are route_10's unless the row says
otherwise, and `runs/runs.rst` lists every run.

The flow has changed since route_10, in the tree stage behind the 84 clock
gates of the gain table (commits `75518ed` and `57e821a`, `runs/tree_11.rst`):
each gate now stands at the centre of its registers and drives groups of at
most 4 through a clkbuf_16 over it, clock nets are routed on met3 and met4,
and the gates' tap is aligned with an allowance for its long leaf nets. At
global-route parasitics this tree (route_11, `57e821a`) has 9 register clock pins over 150 ps at tt
against route_10's 105, and at ss a latest register at 3.538 ns with a skew
of 0.524 ns, against 3.724 and 0.579. Its make signoff, route_11, was stopped in
the route stage's first antenna round
(`runs/route_11.rst`), so it has no routed or sign-off figures yet, and the
committed flow has not been through a complete run. route_10's database is
rebuilt from commit `368f82c`.

Release 1.0 has not been tagged. It waits for the clock tree to meet its
targets on a complete run. The hand-off views of route_10 are built and
checked (`runs/handoff_2.rst`, `doc/integration.rst`).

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
| insertion delay | 3.5 ns | **3.642 ns at ss (miss)**, 1.924 at tt, 1.261 at ff (route_9, `cd5c276`: 3.441 at ss) | route_10 (`368f82c`), `make clock-check` |
| clock slew at tt | 150 ps | **213.79 ps at 107 of 6,575 clock pins (miss)**, nearly all behind gain-table clock gates (route_9, `cd5c276`: 1,130 pins) | route_10 (`368f82c`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 3,210 failing lines of the trunk report over 178 trunk nets; the pre-route reached 85 of 142 nets in three attempts | route_10 (`368f82c`), route_6a to 6c (`9738091`) |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | met: no net over the antenna ratio after three rounds of repair (37, 5, 0 nets), 3,442 diodes | route_10 (`368f82c`) |
| hold buffers at the tree stage | fixed at the cause | 362 (154 in route_9, `cd5c276`; 577 in route_4, `3e74f9e`) | route_10 (`368f82c`) tree stage |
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

`build/` may be a link to a scratch disk. Every result is rebuilt from
committed files, and a stage is redone when the content of its inputs
changes. A complete `make signoff` took about two hours at eight threads
(route_10, `368f82c`); with the tree of `57e821a` the route stage alone ran
longer than an hour and a half (route_11, `57e821a`).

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

- Clock slew at tt, 213.79 ps at 107 clock pins (route_10, `368f82c`). Of the 101
  `clk` pins over 150 ps in a timing run on the routed database, 100 are
  gain-table registers behind clock gates and one is an SRAM clock pin
  (bank 3 clk1, 193 ps). The gates stood 100 to 450 um from their registers,
  and each group clkbuf_16 beside the gate drove up to 8 registers (0.17 pF on
  the worst net). The tree stage from `57e821a` moves the gates to their
  registers and gives far SRAM clock pins a second buffer, with 9 pins over at
  global-route parasitics (gate 35's far groups, whose nets still detour), but
  it has not been routed (`runs/tree_11.rst`, `runs/route_11.rst`).
- Insertion delay 3.642 ns at ss against 3.5 (route_10, `368f82c`). The tree
  stage's alignment, judged on placement parasitics, put two clkbuf_4 stages
  ahead of the gates' tap, and the gated registers became the latest of the
  routed tree while every other tap ended by 3.465 ns. From `57e821a` the
  gates' tap is aligned last with a 0.2 ns allowance for the placement
  parasitics' underestimate, and took no stage: latest register 3.538 ns at
  ss at global-route parasitics, which read about 0.1 ns pessimistic on
  route_10. Not yet routed.
- The global route stage's antenna repair took 19 minutes and more for each
  reroute from its third round on with the new tree (route_11's first attempt,
  `75518ed`), inside FastRoute's maze routing, so it now runs two rounds. The
  route stage of route_11 (`57e821a`) then found 79 nets over
  the antenna ratio against 37 in route_10, and its first repair round
  rerouted slowly (about 7 minutes a pass). The density of the gain table,
  85 to 95% of its area in cells once the gates and their buffers stand
  there, is the likely cause and has not been addressed.
- The clock trunk is not on met4 and met5 at double width. The pre-route
  stage reached every pin of 85 of the 142 trunk nets it was tried on; the
  57 it did not reach lay in the clock-gate cluster of the gain table, where
  all 84 gates then sat within 84 x 90 um and the met5 tracks ran out. The
  routed attempt stopped on a trunk buffer's pin without access (DRT-1231).
  The gates now stand at their registers, and the pre-route has not been
  tried with them (`runs/route_6.rst`).
- The ECO stage found nothing to repair in route_9 or route_10, so whether
  its detailed route leaves untouched nets alone (route_3a opened
  `clock_spine_2`) was not tested again.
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
- The style read of the flow and check scripts against the plan's style has
  not been done; the documents had theirs.
