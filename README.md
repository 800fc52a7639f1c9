# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![routed layout](runs/route_3.png)

## Status

The block is **not signed off**. RTL freeze holds from commit `00fc1a2`
(see below). `make signoff` has run from a clean checkout through every stage
to GDS, the project's own checks and the whole sign-off run, to its verdict
(run record `runs/route_3.rst`, excerpts `runs/route_3_excerpts.txt`, figures
recorded in `runs/signoff.csv`). The last verdict is **SIGNOFF OPEN**: no
check fails, three stand open. Every miss stands in `signoff/pending` with its
figure.

The figures come from a fresh clone of commit `e1e0511`, run by `make place`
and `make signoff SIGNOFF_ARGS=--record` at eight threads. Synthesis,
floorplan, power grid, placement and scan ran at `e1e0511`; the clone was
moved to `4422bb0` before the clock-tree stage (clock tree and global-route
changes) and ran to its verdict, SIGNOFF FAIL (route_3a: its ECO left the
spine net `clock_spine_2` open). It was then moved to `fb37e62` (open nets
rerouted in the ECO session, route_3b: SIGNOFF FAIL on 1,011 met3 shapes
under the minimum area that the reroute left) and to `8d7fac6` (the reroute in
a session of its own), and `make signoff` ran again from the ECO stage on:
**route_3c, SIGNOFF OPEN** (not signed off): 25 checks passed, none failed,
and antenna, clocks and sdc stand open under their pending rows. The
project's signal-layer check and clock-trunk report fail. The figures below
are route_3c's unless the row says otherwise; later commits change only
documentation, pending rows and `scripts/run_excerpts.sh`, which wrote the
excerpts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.017 ns setup slack, sign-off timing (+0.120 in route_3a) | route_3c |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.123 ns | route_3c |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_3c |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload` |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap` |
| lanes | 4 to 8 | 8 | bench |
| placed cells | about 34,000 | 39,084 synthesized; 49,065 legalized after global route with taps, 589 hold buffers and 5,896 antenna diodes | route_3a |
| outline | about 2:1 at 46% utilization | 3,341.9 x 1,670.1 um core (2.001), 47% at placement, 49% routed | route_3a |
| skew | 0.6 ns | 0.510 ns at ss, 0.257 at tt, 0.164 at ff (flow SPEF) | route_3c, `make clock-check` |
| insertion delay | 3.5 ns | 3.359 ns at ss, 1.762 at tt, 1.163 at ff | route_3c, `make clock-check` |
| clock slew at tt | 150 ps | **167 ps at 2 of 6,575 clock pins (miss)**; 417 ps at 1,346 pins in route_2 | route_3c |
| static IR drop per rail | 2% | 0.76% (13.6 mV) VPWR, 0.72% (13.0 mV) VGND, at 104.0 mW, fed at the met5 strap ends only | route_3c |
| clock trunks | met4 and met5, double width and spacing | **819 of 1,121 trunk segments fail (miss)**: 818 on met1 to met3 at pin access, one met4 segment 0.47 um from a neighbour; the other 302 met4 and met5 segments meet the rule | route_3c |
| signals | met1 to met4 | **218 nets with met5 wire, 157 signal and 61 clock nets below the trunk (miss)** | route_3c |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops, all shift in simulation of the routed netlist | route_3c |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | **18 antenna nets (miss)**; slew and capacitance met | route_3c |
| routing rules | router's checker | clean: no open, no short, no rule (route_3b had 1,011 met3 minimum-area shapes) | route_3c |
| DRC, LVS | kit decks | clean (KLayout deck; density not checked); LVS clean; SRAMs as black boxes | route_3c |
| opens | none | none in the extracted networks of every corner (`make open-check`); route_3a had `clock_spine_2` open | route_3c |
| coverage | 90% of lines and branches | 100% of 1,010 lines and 379 branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor looks equivalent), 20 of 20 | sign-off `mutants` |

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

Every miss stands in `signoff/pending` with its figure, and the run record
`runs/route_3.rst` gives the cause of each that is known. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew and insertion delay at every corner),
`checks/signal_layers.tcl`, `checks/trunk_report.tcl`, `checks/spef_opens.py`
and `checks/scan_shift.tcl`. Open and known:

- Signals on met5 (157 signal nets and 61 clock nets below the trunk) and the
  worst antenna nets that come with them. The global router's overflow passes
  put them there. 90% of its first-pass overflow is vertical over the SRAMs,
  whose abstracts obstruct 97 to 99.5% of met1 to met4, so nets that cross a
  macro row have met5 or the channels only. Layer adjustments, wider channels,
  mirrored macro rows and the other router did not remove it
  (`runs/route_3.rst`); the fix belongs to the floorplan.
- The trunk's pin access and short steps on met1 to met3 (818 segments), and
  one met4 trunk segment 0.47 um from a signal wire.
- The ECO's detailed route reroutes part of the untouched spine net
  `clock_spine_2` and leaves it open (route_3a to 3c); the flow finds open
  nets by extraction and routes them again in a session of its own, which
  closes it (route_3c). The cause inside the router is not known. Rerouted in
  the session that had extracted the block, the same net left 1,011 met3
  shapes under the minimum area (route_3b).
- Two clock pins at 167 ps of slew at the typical corner (combiner c1 read
  registers).
- 18 nets over the antenna ratio.
- One mutant (`walk_dummy[16]` stuck at 1) survives. By the column pattern
  of the subblock interleaver, column 16 holds a dummy for every code block
  size of the table (the number of dummies is 4, 12, 20 or 28), so the mutant
  looks equivalent; this is argued here, not proved by a tool.
- `window_change_groups` passes even with the hazard compare removed,
  because its shared groups are read one edge after their writes; the
  soft-buffer order checker and `r1_window_change` catch that fault.
- Core events raised during a reset flush are not recorded, as the interface
  specification states.
- The hand-off pin check fails on `clk`, which the floorplan places on met2
  while the plan has the clock enter on met4, and the timing models carry no
  minimum clock-to-output (`runs/handoff_1.rst`). No hand-off view has been
  built from a routed database that has the `test_mode` gate on `scan_out`.
