# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![routed layout](runs/route_1.png)

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through routing are in place. The function checks of the sign-off
command pass in CI. The design has been placed, scan-stitched, given its
clock tree and routed to zero router violations, and the sign-off command has
been run on the routed database. The scripted ECO stage stops in detailed
routing on a pin without an access point (DRT-1231), so the final database is
the routed one, and its GDS has been streamed. DRC and LVS were started on it
but had not finished when these figures were taken. The misses below stand in
`signoff/pending`. RTL freeze has not been declared.

Placement figures come from commit `fca36ab`. Routed figures come from the
placement, scan, clock-tree and routing stages as committed in `237650f`
(the later ECO stage changed after the routed database was made), run on a copy of the routed database whose
662 clock-tree and scan-enable buffers were renamed apart from their nets (run
record `runs/route_1.rst`), because the flow still gives each buffer its net's
name. Function figures come from the RTL of the same commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.453 ns setup slack, sign-off timing on the routed database | route_1 |
| hold, ss and ff_n40C_1v95 | 50 ps uncertainty | +0.036 ns at ff | route_1 |
| APB clock, shift mode | 40 ns | met in both modes at every corner (45 slack items) | route_1 |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload` |
| latency, last RE to first output beat | at most 520 cycles | 42 (worst block of all runs) | bench |
| lanes | 4 to 8 | 8 | bench |
| placed cells | about 34,000 | 46,985 placed instances after routing, 40,272 at placement | route_1, place_1 |
| outline | about 2:1 at 46% utilization | 3,341.9 x 1,670.1 um core (2.001), 46.0% at floorplan, 48.0% routed | place_1, route_1 |
| skew | 0.6 ns | **0.879 ns at ss (miss)** | route_1 |
| insertion delay | 3.5 ns | 2.14 ns mean at ss; **3.89 ns latest arrival at ss (miss)**, estimated parasitics | route_1 |
| static IR drop per rail | 2% | 0.76% (13.6 mV) at 103.6 mW, fed at the met5 strap ends only | route_1 |
| clock trunks | met4 and met5, double width and spacing | **1,042 of 1,276 trunk segments on met1 to met3 (miss)**; every met4 and met5 segment meets the rule | route_1 |
| signals | met1 to met4 | **122 signal nets with 35 mm of met5 wire (miss)** | route_1 |
| scan | eight chains at 25 MHz | eight chains of 822 and 823 flops, all shift on renamed netlists | route_1 |
| antenna, slew, capacitance | kit rules, 1.0 ns data slew | **10 antenna nets, 230 diode pins at 1.254 ns, one SRAM output at 55 fF (misses)** | route_1 |
| DRC, LVS | kit decks | not run | |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |

Other rates, stated in the interface specification as limits of the design,
are printed by their own bench runs: 1,861 REs per 1,000 cycles for
one-subframe 16QAM windows (the run includes one block change, which waits for
the previous block's readout) and 1,688 for back-to-back one-subframe blocks
alternating QPSK and 16QAM. 16QAM one-subframe blocks run at about 1.53 REs
per cycle, because the second pass of a 3,744-LLR window needs read port 1 of
every bank while the other block's readout holds six of them.

Macro timing and power rest on the SRAMs' typical-only views and are
estimates. The block is flat, so flat timing across levels does not apply.

## Tools

The project needs the machine's sign-off command `signoff` (1.6 or later),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
`sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, case check, the sign-off function checks with mutants, the four-state check, synthesis through placement, the floorplan check and its self-test, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow/` |
| `make signoff` | rebuilds to GDS and hand-off views, runs the project's own checks (four-state simulation, floorplan, clock tree, signal layers, trunk report, scan shift) and the whole sign-off run |

`build/` may be a link to a scratch disk. Every result is rebuilt from
committed files, and a stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, and `tb/xcheck/` the four-state check in Icarus |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the long-life view, ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |

## Open items

Every miss stands in `signoff/pending` with its figure. The project's own
checks stand in for the targets that the sign-off command does not measure:
`checks/clock_tree.tcl` (skew and insertion delay at every corner),
`checks/signal_layers.tcl`, `checks/trunk_report.tcl` and `checks/scan_shift.tcl`.
Known weaknesses:

- A `presetn` assertion within a clock edge's setup window of a descriptor
  pop can deliver a partly changed descriptor to the core, because the FIFO's
  read side is cleared asynchronously as the plan requires.
- One mutant (`update_valid` of the gain table without reset) survives, since
  no test at the ports can show it.
- The flow's own SPEF, read back into OpenROAD, leaves nets whose names hold
  `/` unannotated (STA-1650), so the flow's extracted figures and the hand-off
  Liberty views rest on partial parasitics. The sign-off command extracts its
  own, and the slack figures above are its.
- Changing `constraints/func.sdc` reruns every stage from synthesis, because
  the flow stages read it.
