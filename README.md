# Nakhodka-DRM

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of an
LTE-M modem for utility meters. It takes equalized resource elements two per
cycle, sums the repetitions of each hop window in two 512x32 SRAMs, demaps and
descrambles the final subframe, de-rate-matches the LLRs into a soft buffer of
two HARQ processes held in eight 1024x8 SRAMs, and streams each code block to
the turbo decoder in trellis order. Descriptors arrive over APB on their own
clock. The block is one flat level, `nakhodka_drm`, on sky130hd, closed to a
long-life view of the kit at 80 MHz.

![placed layout](runs/place_1.png)

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement are in place, and the function checks of the
sign-off command pass. Scan stitching, the clock tree, routing, GDS and the
full sign-off run are still open. The figures below come from commit
`fca36ab` (placement) and from the function checks run on the RTL of the same
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, ss_100C_1v60, long-life derates | 12.5 ns | +0.170 ns setup slack at placement, ideal clocks | place_1 |
| APB clock | 40 ns | +2.20 ns setup slack at placement, ideal clocks | place_1 |
| throughput, sustained workload | at least 1,990 REs per 1,000 cycles | 1,996 | bench `workload` |
| latency, last RE to first output beat | at most 520 cycles | 42 (worst block of all runs) | bench |
| lanes | 4 to 8 | 8 | bench |
| placed cells | about 34,000 | 40,272 without taps | place_1 |
| outline | about 2:1 at 46% utilization | 3,341.9 x 1,670.1 um core (2.001), 46.0% at floorplan | place_1 |
| hold at ff_n40C_1v95 | 50 ps uncertainty | not yet measured | |
| skew, insertion delay | 0.6 ns, 3.5 ns | no clock tree yet | |
| static IR drop per rail | 2% | not yet measured | |
| clock trunks | met4 and met5, double width and spacing | no clock tree yet | |
| signals | met1 to met4 | set in the flow, not yet routed | |
| scan | eight chains at 25 MHz | scan flops in place, chains not stitched | |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |

Other rates, stated in the interface specification as limits of the design,
are printed by their own bench runs: 1,861 REs per 1,000 cycles for
one-subframe 16QAM windows (the run includes one block change, which waits for
the previous block's readout) and 1,688 for back-to-back one-subframe blocks
alternating QPSK and 16QAM. 16QAM one-subframe blocks run at about 1.53 REs
per cycle, because the second pass of a 3,744-LLR window needs read port 1 of
every bank while the other block's readout holds six of them.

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
| `make signoff` | the whole sign-off run |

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

Every miss stands in `signoff/pending` with its figure. Known weaknesses:

- A `presetn` assertion within a clock edge's setup window of a descriptor
  pop can deliver a partly changed descriptor to the core, because the FIFO's
  read side is cleared asynchronously as the plan requires.
- One mutant (`update_valid` of the gain table without reset) survives, since
  no test at the ports can show it.
