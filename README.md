# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![routed layout](runs/route_2.png)

## Status

The block is **not signed off**. RTL freeze holds from commit `00fc1a2`
(see below). The whole flow has run from a clean checkout to a routed
database and its GDS, and the sign-off command has run on it with every check
(run record `runs/route_2.rst`, recorded in `runs/signoff.csv`). Its verdict
is SIGNOFF FAIL. Every miss stands in `signoff/pending` with its figure.

The figures come from a fresh clone of commit `71b5895`, updated before its
global-route stage to `d4994da` and before its ECO stage to `10098b7` (flow
fixes only, listed in the run record), run by `make signoff` at eight
threads. Its scripted ECO stage met a pin without an access point
(DRT-1231), took up the wires around it and started detailed routing again,
which then rerouted the whole block and afterwards failed the placement check
after fill (DPL-0033). The sign-off command and the project's layout checks
(clock tree, signal layers, trunk report, scan shift) were therefore run on
the routed database before the ECO (`5_route`), streamed to GDS by the flow's
final stage, at the configuration of `10098b7`; the four-state check, the
bench checkers and the checks' self-tests ran on the same RTL in the working
copy. The checks whose
pending rows or crossing entries changed after that run were run again at
`4b0a950`. `make signoff` has therefore not yet completed once to its
verdict.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | **-0.184 ns setup slack, 51 endpoints (miss)**, sign-off timing | route_2 |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.114 ns at ff, +0.331 ns at ss | route_2 |
| APB clock, shift mode | 40 ns | met in both modes at every corner | route_2 |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload` |
| latency, last RE to first output beat | at most 520 cycles | 41, the worst block of all runs (34 in the workload) | bench |
| QPSK window during the other block's readout | 2 REs per cycle | 2.00 (936 REs in 468 cycles) | bench `readout_overlap` |
| lanes | 4 to 8 | 8 | bench |
| placed cells | about 34,000 | 39,084 synthesized; 40,543 at placement; 48,025 after global route with taps and 5,592 antenna diodes | route_2 |
| outline | about 2:1 at 46% utilization | 3,341.9 x 1,670.1 um core (2.001), 47% at placement, 48% routed | route_2 |
| skew | 0.6 ns | 0.539 ns at ss, 0.283 at tt, 0.180 at ff (flow SPEF) | route_2, `make clock-check` |
| insertion delay | 3.5 ns | 3.458 ns at ss, 1.817 at tt, 1.203 at ff | route_2, `make clock-check` |
| clock slew at tt | 150 ps | **417 ps at 1,346 of 6,575 clock pins behind the clock gates (miss)** | route_2 |
| static IR drop per rail | 2% | 0.76% (13.6 mV) VPWR, 0.72% VGND, at 104.0 mW, fed at the met5 strap ends only | route_2 |
| clock trunks | met4 and met5, double width and spacing | **1,130 of 1,417 trunk segments on met1 to met3 (miss)**; every met4 and met5 segment meets the rule | route_2 |
| signals | met1 to met4 | **151 signal nets with met5 wire (miss)** | route_2 |
| scan | eight chains at 25 MHz | eight chains of 821 and 822 flops, all shift in simulation of the routed netlist | route_2 |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | **22 antenna nets (miss)**; slew and capacitance met | route_2 |
| DRC, LVS | kit decks | clean (KLayout deck, 236 rules; LVS 455,559 instances), SRAMs as black boxes, density not checked | route_2 |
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
| `make signoff` | rebuilds to GDS and hand-off views, runs the project's own checks (four-state simulation, checkers, floorplan, clock tree, signal layers, trunk report, scan shift) and the whole sign-off run; `SIGNOFF_ARGS=--record` records it |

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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the long-life view, ORFS synthesis settings and the project's Tcl stages |
| `checks/` | the project's own checks of the layout |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |

## Open items

Every miss stands in `signoff/pending` with its figure, and the run record
`runs/route_2.rst` gives the cause of each that is known. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew and insertion delay at every corner),
`checks/signal_layers.tcl`, `checks/trunk_report.tcl` and
`checks/scan_shift.tcl`. Open and known:

- Setup misses by 0.184 ns on the path from `eq_data` through the ingress
  beat decode to the enables of the window register, which the ECO stage was
  repairing.
- The ECO stage: after DRT-1231 its second detailed route rerouted the whole
  block, and the placement check after fill then failed on the padding left
  for the new cells (DPL-0033, fixed in `flow/eco.tcl`, not yet rerun).
- Signals on met5 and the trunk rule dropped on two nets come from the global
  router's overflow passes, which the double-width trunk triggers where it
  leaves the spine band. The trunk's pin access and detours on met1 to met3
  remain.
- Clock slew behind the clock gates at the typical corner.
- 22 nets over the antenna ratio.
- The locked port budgets name the scan ports for shift mode only, so their
  functional-mode delays have no budget to match.
- One mutant (`walk_dummy[16]` stuck at 1) survives. By the column pattern
  of the subblock interleaver, column 16 holds a dummy for every code block
  size of the table (the number of dummies is 4, 12, 20 or 28), so the mutant
  looks equivalent; this is argued here, not proved by a tool.
- `window_change_groups` passes even with the hazard compare removed,
  because its shared groups are read one edge after their writes; the
  soft-buffer order checker and `r1_window_change` catch that fault.
- Core events raised during a reset flush are not recorded, as the interface
  specification states.
- Changing `constraints/func.sdc` reruns every stage from synthesis, because
  the flow stages read it.
