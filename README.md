# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![routed layout](runs/route_5.png)

## Status

The block is **not signed off**. RTL freeze holds from commit `00fc1a2`
(see below). The floorplan was revised after route_3: the outer strips are
routing corridors held free of cells, all logic sits in the spine, the
channels and the east bay, every SRAM input on a macro's outer half is driven
from the outer end of its channel, and every net but the clock trunk is
routed on met1 to met4 with met5 out of the routers' reach (design plan,
Floorplan; design review R13 to R22).

The latest complete run is **route_5**: `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of commit `0c3f82e` beside the locked limits, through every
stage to GDS, the hand-off views, the project's checks and the whole sign-off
run (run record `runs/route_5.rst`). Its verdict is **SIGNOFF FAIL**:
structure (the scan lockup latch now falls in chain 3, which the
configuration did not list) and crossings (that latch follows the first stage
of a flush synchroniser) fail, both fixed in the flow and the configuration
at `dd3707e`, and the clocks check found its pending row stale because the
clock slew at tt now passes. Antenna stands open on 4 nets. The figures below
are route_5's unless the row says otherwise.

The trunk's pre-route on met4 and met5 (`flow/trunk.py`) reached every pin of
85 of its 142 nets but not those in the clock-gate cluster of the gain table,
and its routed attempt stopped the detailed router (route_6,
`runs/route_6.rst`); it is a flow setting, off by default.

**route_7**, `make signoff` from a fresh clone of the later flow (each clock
gate's clkbuf_16 driving its registers, the 142 trunk nets found from the
netlist and locked, met5 straps in pairs, the scan and configuration fixes),
did not reach its verdict: its route stage ended twice with a segmentation
fault (`2be0207`, `d74fdc6`), which two reruns by hand placed in the antenna
repair after the first detailed route (`grt::RepairAntennas::setDiodeLoc`),
with or without the trunk's double rule (`runs/route_7.rst`). The pin it
trips on is not known, so **the flow at this commit stops in the route
stage**; `0c3f82e` (route_5) is the last commit whose flow ran to the end.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.281 ns setup slack, sign-off timing (route_3c: +0.017) | route_5 (`0c3f82e`) |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.129 ns, sign-off timing | route_5 (`0c3f82e`) |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_5 (`0c3f82e`) |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload`, in route_5 sign-off (`0c3f82e`) |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench, in route_5 sign-off (`0c3f82e`) |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap`, in route_5 sign-off (`0c3f82e`) |
| lanes | 4 to 8 | 8 | bench, in route_5 sign-off (`0c3f82e`) |
| outline | die area at most 5,700,000 um2, aspect 1.9 to 2.1 | 5,688,981 um2, 1.988 (core 3,342.4 x 1,670.1 um) | route_5 (`0c3f82e`), floorplan check |
| spine, corridors | logic off the outer strips | spine 668.4 um (381.5 in route_3), corridors 54.4 um with no row or cell | route_5 (`0c3f82e`), floorplan check |
| signals | met1 to met4 | no net outside the trunk has met5 wire (218 in route_3c) | route_5 (`0c3f82e`), `make layer-check` |
| SRAM input drivers | within 100 um, 330 um along a corridor | all 306 | route_5 (`0c3f82e`), floorplan check |
| skew | 0.6 ns | **0.740 ns at ss (miss)**, 0.406 at tt, 0.271 at ff | route_5 (`0c3f82e`), `make clock-check` |
| insertion delay | 3.5 ns | 3.421 ns at ss, 1.839 at tt, 1.223 at ff | route_5 (`0c3f82e`), `make clock-check` |
| clock slew at tt | 150 ps | met at every pin (route_3c: 2 pins at 167 ps) | route_5 (`0c3f82e`), sign-off clocks |
| clock trunks | met4 and met5, double width and spacing | **not met (miss)**: 851 of 915 segments of the 33 trunk nets fail; the pre-route reaches 85 of 142 nets | route_5 (`0c3f82e`), route_6c (`9738091`) |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | **4 antenna nets on met1 (miss)**, worst ratio 579.75 against 400 (route_3c: 18); slew and capacitance met | route_5 (`0c3f82e`) |
| hold buffers at the tree stage | fixed at the cause | 195 with each gate's clkbuf_16 driving its registers (577 with the grouped branches, route_4) | route_7 tree stage (`2be0207`) |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops shift, and scan_in changes no flop in functional mode | route_5 (`0c3f82e`), `make scan-check` |
| static IR drop per rail | 2% | 0.68% (12.2 mV) VPWR, 0.67% (12.0 mV) VGND, at 104.0 mW, fed at the met5 strap ends only | route_5 (`0c3f82e`) |
| routing rules | router's checker | clean | route_5 (`0c3f82e`) |
| DRC | kit deck | clean (KLayout deck; density not checked), SRAMs as black boxes | route_5 (`0c3f82e`) |
| LVS | kit deck | clean, SRAMs as black boxes | route_5 (`0c3f82e`) |
| opens | none | none in the extracted networks of every corner | route_5 (`0c3f82e`), `make open-check` |
| coverage | 90% of lines and branches | 100% of 1,010 lines and 379 branches | sign-off `coverage` in route_5 (`0c3f82e`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` in route_5 (`0c3f82e`) |

Other rates are printed by their own bench runs: 1,862 REs per 1,000 cycles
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
changes.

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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The
project's own checks stand in for the targets that the sign-off command does
not measure: `checks/clock_tree.tcl` (skew and insertion delay at every
corner), `checks/signal_layers.tcl`, `checks/trunk_report.tcl`,
`checks/spef_opens.py`, `checks/scan_shift.tcl` and `flow/check_floorplan.tcl`.
Open and known:

- The clock trunk is not on met4 and met5 at double width. The pre-route
  stage reaches every pin of 85 of the 142 trunk nets; the 57 it does not
  reach lie in the clock-gate cluster of the gain table, where all 84 gates
  sit within 84 x 90 um and the met5 tracks run out. The routed attempt
  stopped on a trunk buffer's pin without access (DRT-1231). Spreading the
  gates is the fix that remains (`runs/route_6.rst`).
- Skew 0.740 ns at ss against 0.6 (route_5): the registers of the western
  taps 0 and 1 arrive about 0.5 ns after those of taps 3 and 4 beside the
  spine drivers, with the spine routed on met1 to met4 (`runs/route_5.rst`).
- 4 nets over the antenna ratio on met1 (route_5); the route stage repairs
  once after detailed route.
- The route stage ends with a segmentation fault on the current flow: the
  antenna repair after the first detailed route stops inside
  `setDiodeLoc` (route_7 and its two reruns, `runs/route_7.rst`). Until the
  pin it trips on is found, `make signoff` stops in the route stage.
- route_5's sign-off failed on structure and crossings because the scan
  lockup latch moved to chain 3, behind a synchroniser's first stage. The
  scan stage and the configuration were fixed at `dd3707e`, and route_7's
  scan stage put the latch behind the synchroniser's second stage instead,
  but no completed run has confirmed the fix. The same holds for each clock
  gate's clkbuf_16 driving its registers (195 hold buffers at the tree stage
  in route_7 against 577 in route_4).
- The hand-off pin check and the floorplan check on the final database were
  corrected after route_5 (`57ffc44`) and pass when run again on route_5's
  databases; `make handoff` itself has not run to a pass.
- The ECO found nothing to repair in route_5, so whether its detailed route
  leaves untouched nets alone (route_3a opened `clock_spine_2`) was not tested
  again.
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
- The timing models carry no minimum clock-to-output (`runs/handoff_1.rst`).
- The integration manual's figures are route_5's; no run of the current flow
  (route_7) is in it.
