Integration manual
==================

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of the
LTE-M modem, delivered as one hard block, ``nakhodka_drm``, on sky130hd. It
holds 39,084 synthesized cells (route_24) and ten SRAM macros (two 512x32 and
eight 1024x8) and runs its core at 80 MHz and its APB port at 25 MHz. The
block is built against the long-life view of the kit (see "Nakhodka-DRM
design plan", section Long-life view), and every timing figure here includes
its derates. What the ports carry is specified in "Nakhodka-DRM interface".
This manual gives what the modem's top level must provide and keep.

Figures name the run they come from. The latest complete run is route_24
(run record route_24), a ``make signoff`` at eight threads from a clean
checkout of commit ``52bbf02`` with an empty build folder, through every
stage, the hand-off views, the project's checks and the whole sign-off
run. The sign-off log of route_24 ends with this verdict::

    SIGNOFF PASS nakhodka_drm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's own checks, only the trunk report failed, and every other
check passed, the floorplan check on the final database and the clock-tree
check included. The block is therefore not signed off (see Open items at
release 1.0). route_24 replaces route_21 (commit ``cdb1919``), the previous
complete run, in every figure. Only the figures of the trunk pre-route and
of the ECO's opens rounds come from other runs, because route_24 ran with
the pre-route off and its ECO changed nothing.

Outline and pins
----------------

The die is 3,362.6 x 1,691.84 um (5,688,981 um2, aspect 1.988, route_24), long
east to west. Its abstract obstructs every layer from nwell to met5 over all
but the northmost 10.64 um of the die, so the top level must not route across
it. Signal pins are on met3 on the west and east edges and on met2 on the
south edge, and ``clk`` and ``pclk`` are on met4, all at the die boundary.

.. list-table:: Pins by edge (pin centers in the abstract of route_24)
   :header-rows: 1

   * - Group
     - Ports
     - Edge and layer
     - Position (um)
     - Input delay
     - Output delay
   * - equalizer
     - ``eq_valid``, ``eq_ready``, ``eq_data[71:0]`` (74 pins)
     - west, met3
     - y 716.38 to 1,001.98
     - 5.0 ns
     - 5.0 ns
   * - decoder
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_data[47:0]`` (51 pins)
     - east, met3
     - y 957.10 to 1,095.82
     - 6.0 ns
     - 6.0 ns
   * - APB inputs
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` (47 pins)
     - south, met2
     - x 1,280.41 to 1,349.41
     - 16 ns
     - 
   * - APB outputs
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq`` (35 pins)
     - south, met2
     - x 2,391.31 to 2,438.23
     - 
     - 18 ns
   * - resets
     - ``rst_n``, ``presetn``
     - south, met2
     - x 1,835.17 and 1,850.35
     - 
     - 
   * - clocks
     - ``clk``, ``pclk``
     - south, met4
     - x 1,874.50 and 1,879.10
     - 
     - 
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (18 pins)
     - south, met2
     - x 1,836.55 to 1,861.39
     - 16 ns
     - 18 ns

The equalizer and decoder pins lie at the height of the spine between the
macro rows (y 511.89 to 1,179.95 in the abstract of route_24). The south pins
enter through three channels of the south row, so that no pin net runs along
a corridor under the macros. The APB inputs enter through the channel between
B0 and B1 (x 1,269.04 to 1,369.42), the clocks, resets, test and scan pins
through the trunk channel between B1 and B2 (x 1,824.72 to 1,925.10), and the
APB outputs through the channel between B2 and B3 (x 2,380.40 to 2,480.78).
``clk`` runs on met4 from its pin up the trunk channel to the root buffer
above the south corridor. The APB root clkbuf_16 is placed beside it, at
(1,886.5, 70.7) um in route_24, so the ``pclk`` port net runs 77 um and
carries 0.011 pF of wire in the ss_100C_1v60 extraction (``clk``:
0.009 pF), to which the root buffer's input pin adds about 0.008 pF. No pin
of route_24 is over the 1.0 ns slew limit at any corner.

Input and output delays are the budgets outside the block, in both modes,
counted from the mean clock arrival at the block's registers. Every port
was timed with a sky130_fd_sc_hd__buf_2 driver and a 10 fF load, so a weaker
driver or a heavier load must be accounted for at the top. The test budgets
count against ``clk``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 12.5 ns, setup uncertainty 0.4 ns
     - 40 ns, setup uncertainty 1.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Hold uncertainty is 50 ps on both clocks. ``clk`` and ``pclk`` are
asynchronous. Every crossing between them lies inside the block, enters a
synchronizer and is bounded by ``set_max_delay`` to the shorter period, so
the top level needs no exception between them for this block. ``clk`` must
have a duty cycle near 50%, because the SRAMs launch read data after the
falling edge. Setup was closed at ss_100C_1v60 and hold at ff_n40C_1v95 and
ss_100C_1v60, with the kit's RC extremes. Sign-off timing of route_24 gave
+0.349 ns of setup slack at ss_100C_1v60 and +0.075 ns of hold slack at
ff_n40C_1v95 and +0.336 ns at ss_100C_1v60.

.. list-table:: Clock trees (route_24, ``checks/clock_tree.tcl`` on the final SPEF of each corner)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay
     - ``clk`` skew
     - Macro clock pins
     - ``pclk`` insertion delay
     - ``pclk`` skew
   * - ss_100C_1v60
     - 3.450 ns
     - 0.475 ns
     - 2.924 to 3.547 ns
     - 2.325 ns
     - 0.273 ns
   * - tt_025C_1v80
     - 1.819 ns
     - 0.239 ns
     - 1.560 to 1.890 ns
     - 1.260 ns
     - 0.151 ns
   * - ff_n40C_1v95
     - 1.197 ns
     - 0.152 ns
     - 1.029 to 1.250 ns
     - 0.840 ns
     - 0.100 ns

``clk`` reaches 6,148 registers and 20 macro clock pins, and ``pclk`` reaches
426 registers (route_24). The insertion delay and skew of ``clk`` are within
the specification's 3.5 ns and 0.6 ns at every corner, with 0.050 ns and
0.125 ns to spare at ss_100C_1v60. The check judges the register clock pins
of ``clk`` and only reports the macro clock pins and ``pclk``. At every
corner the latest ``clk`` register is a gain-table register behind a clock
gate and the earliest a write-enable register of the de-rate-matcher.

The tree stage moves each of the 84 clock gates to the centre of its
registers. A clkbuf_16 in the row over each gate, or beside the gate where
that row has no room (32 gates in route_24), drives one clkbuf_16 for each
group of at most 4 registers, placed 100 um from the gate towards its
group (390 groups in route_24; 50 um before commit ``cdb1919``). The leaf buffers of ``pclk`` that the tree
builder left more than 50 um from their registers are moved to the centre
of those registers (14 in route_24). The stage then delays the early taps with
clkbuf_4 stages, so that the latest register of every tap arrives at about
the same time. route_24 has 29 of these delay buffers and none ahead of the
gates' tap. The design plan gives the structure and the trials behind it
("Nakhodka-DRM design plan", section Clock structure).

The parent's tree must balance the block's ``clk`` and ``pclk`` pins against
its registers with these insertion delays. The Liberty models state the
block's clock latency as ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs on ``clk`` and ``pclk``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its clock, and it clears only registers of its domain. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Outcome
   * - ``rst_n`` low
     - core (``clk``)
     - ``eq_ready`` and ``dec_valid`` go low, windows and queued blocks are
       discarded, the descriptor FIFO is emptied and pushes are refused. The
       APB registers keep their contents.
   * - ``presetn`` low
     - APB (``pclk``)
     - The APB registers return to their reset values and the descriptor FIFO
       is emptied. The core finishes the window it holds and any queued
       readout.
   * - either released
     - both
     - Pushes are accepted within ten cycles of the slower clock, once the
       flush between the domains has ended. ``apb_pready`` is low for an
       access in the first two ``pclk`` cycles after ``presetn`` rises.

Either reset may be asserted at any time, in mid-traffic too, and a
descriptor is then taken whole or not at all. Software must push again every
descriptor pushed before a core reset. The SRAM contents are not cleared.

Scan
----

Eight chains of 821 and 822 flip-flops (route_24) run from ``scan_in[i]`` to
``scan_out[i]``. To shift, the tester holds ``test_mode`` and ``scan_en`` at
1 and drives ``clk`` and ``pclk`` from one 25 MHz tester clock, in phase.
The chain that carries the ``pclk`` flip-flops ends its ``clk`` part with a
lockup latch on ``clk``, which covers the skew between the two trees. Which
chain that is follows the placement (chain 3 and ``scan_lockup_3`` in
route_24), and its ``clk`` part never ends on the first stage of a
synchronizer. In ``test_mode`` the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, so the tester controls every asynchronous
reset. The clock gates open while ``scan_en`` is 1. The SRAMs are not in the chains.

Each ``scan_out`` is driven through an and2 with ``test_mode`` after the
chain's last flip-flop, so it is 0 whenever ``test_mode`` is 0. Case analysis
on ``test_mode`` removes the path from the chain to ``scan_out`` in
functional mode, and the test port keeps its 16 ns and 18 ns budgets there.
On the routed netlist of route_24 the project's shift simulation
(``make scan-check``) passed on all eight chains. Its functional phase, run
with ``scan_en`` and ``test_mode`` at 0, found no flip-flop changed by
``scan_in`` and every ``scan_out`` held at 0 (run record scan_bench_1
describes the method). In functional operation ``test_mode`` and ``scan_en``
must be held at 0, and ``scan_in`` should be tied low.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs (``vccd1`` and ``vssd1``). Its pins are the ends of the met5 straps on
the west and east edges, where the parent's ring must meet them. The straps
run in ``VPWR`` and ``VGND`` pairs 1.6 um apart, and the abstract of route_24
has 60 strap ends of each rail on each edge. They stand every 27.2 um, but
for one pair left out at y 839.68 to 844.48 um in the middle of the spine,
where the met5 band of the clock trunk is kept clear of straps. The static IR
drop is analysed with five feed points of each rail on each edge alone as
sources, at x 1.0 um (west) and x 3,361.14 um (east).

.. list-table:: Feed points, y (um), on each edge (strap centres in the abstract of route_24)
   :header-rows: 1

   * - Rail
     - Feed points
   * - ``VPWR``
     - 190.88, 517.28, 870.88, 1,197.28, 1,523.68
   * - ``VGND``
     - 187.68, 514.08, 867.68, 1,194.08, 1,520.48

route_24 drew 104.0 mW on the workload at tt. Its grid check found every
supply pin on its net, the clock-tree cells included. The worst drop of both
rails lies at the macro of soft-buffer bank 1 (``u_bank1``).

.. list-table:: Static IR drop (route_24, 104.0 mW on the workload at tt)
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Share of the 2% limit
     - Left for the levels above
   * - ``VPWR``
     - 12.2 mV (0.68%)
     - 34%
     - 23.8 mV (1.32%)
   * - ``VGND``
     - 12.0 mV (0.67%)
     - 33%
     - 24.0 mV (1.33%)

Because the drops of the levels add, the parent's drop from its supply to
these feed points must stay within what is left. The analysis counts 4 mW
for each 512x32 and 2.5 mW for each 1024x8 macro, and the SRAM power rests on
their typical-only views, so the drop is an estimate.

Clock trunk
-----------

The clock enters at the ``clk`` pin on met4 and rises through the trunk
channel to three spine drivers, which feed the taps along the spine. Every
clock net that does not drive registers, latches or macro clock pins is a
trunk net: the root and spine nets, the delay stages ahead of the taps,
every inner level of each tap's tree, each clock gate's input net, the net
from the gate to its clkbuf_16 and the net from that buffer to the group
buffers. The trunk stage (``flow/trunk.py``) finds these nets from the
netlist, 257 of them in route_24, both clock port nets included. The trunk
lies inside the block's obstruction, so the top level cannot touch it.

The long-life view puts the trunk on met4 and met5 at double width and
spacing (met4 0.60 um, met5 3.20 um). The stage can pre-route it so, but the
pre-route is a flow setting that is off by default (``TRUNK_PREROUTE=1``
turns it on). In route_6c its search reached every pin of 85 of the then
142 nets but not the 57 in the clock-gate cluster of the gain table, where
all 84 gates sat within 84 x 90 um and the met5 tracks ran out, and the
routed attempt stopped the detailed router on a trunk buffer pin without
access (DRT-1231). With the pre-route off, as in route_24, the stage locks
the trunk nets and their cells (257 nets and 972 cells in route_24) and
keeps them from repair. The nets keep the double rule, and the routers lay
them on met1 to met4 like every other clock net. In route_24 most of their
segments on met1 and met2 are short pieces at the pins, but a few are long,
the longest 427.2 um of met2 on the output net of the APB root
(``clock_apb_root``), which climbs the trunk channel to the tree. The trunk
is not on met4 and met5 in any complete run.

The trunk report (``make trunk-report``, ``checks/trunk_report.tcl``) lists
every wire segment of every trunk net in the routed database, one line each,
with its net, layer, rectangle, width and the width required, the spacing to
the nearest other shape with the spacing required, that neighbour's name and
a verdict (``ok`` or ``fail`` with the rules that failed). Each via stack
gets a line with its met3 landing area against the 0.24 um2 minimum and the
width and spacing of each landing, and each net a line with its pins and
the number of connected pieces. The report prints the totals and fails on
any failing line. In route_24 the totals were 257 trunk nets, 11,006 wires
and vias, 4,536 via stacks and 7,433 failing lines.

.. list-table:: Trunk report of route_24
   :header-rows: 1

   * - Lines
     - Count
     - Failing
     - Rules failed
   * - wire segments on met1 to met3
     - 4,987
     - 4,987
     - layer, width and spacing (3,337), layer and width (1,650)
   * - wire segments on met4
     - 680
     - 0
     - 
   * - via stacks
     - 4,536
     - 2,446
     - met3 landing area (1,351), met3 landing area and met4 width (1,095)
   * - nets
     - 257
     - 0
     - 

Every trunk net is in one piece, and every met4 segment has the double
width and spacing. The failing lines are the segments that the routers laid
on met1 to met3 and the via stacks whose met3 landing is too small.

Macro timing
------------

The SRAM macros have only a typical Liberty view, so every path into or out
of a macro is timed with that view at every corner, derated late by 1.166
(1.10 x 1.06) and early by 0.90. Macro slack is therefore an estimate. The
macros launch read data after the falling edge of ``clk``, 0.36 to 0.51 ns
after it at the typical corner and about 0.6 ns derated, and the read data is
registered next to each macro. In route_24 the macros' clock pins were
reached 2.924 to 3.547 ns after ``clk`` at ss_100C_1v60, and the sign-off
slack given under Clocks and modes includes the macro paths.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database
(``build/flow/6_final.odb``, ``6_final.gds`` and the extracted
``6_final_<corner>.spef``) into ``build/flow/handoff/``, rebuilding the flow
first where its inputs changed. It then checks the abstract and the models,
and fails on a missing file or a failed check. The trunk report is written
into the views as it stands, and its failure does not fail ``make handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nakhodka_drm.gds``
     - layout, with the kit's cells and SRAM layouts merged in
   * - ``nakhodka_drm.lef``
     - abstract: pins, supply pins and the obstruction
   * - ``nakhodka_drm_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``nakhodka_drm.v``, ``nakhodka_drm_pg.v``
     - netlist without and with supply pins
   * - ``nakhodka_drm_<corner>.spef``
     - extracted parasitics at the same three corners
   * - ``nakhodka_drm_func.sdc``, ``nakhodka_drm_shift.sdc``
     - the constraints of each mode, as the block was closed
   * - ``nakhodka_drm_trunk.txt``
     - the clock-trunk report of the routed database
   * - ``pin_check.txt``, ``port_timing_<corner>.txt``
     - the reports of the two checks below

Each timing model is written in an OpenROAD process of its own, with only its
corner loaded, from the SDC without ``set_driving_cell``. OpenSTA's
``write_timing_model`` sets the SDC's derates aside, so the process reads
Liberty copies whose cell delays carry them (late for the max and early for
the min analysis). The net derates are not carried. The SDC files source the
``sdc.tcl`` that is installed with the sign-off command, for
``at_mean_arrival``, and read the variable ``SIGNOFF_ROLE`` (slow, typical
or fast) to choose the derates. The SPEF files use ``|`` as their hierarchy
divider, because the flat netlist's names contain ``/``.

The GDS and SPEF files are copies of the final stage's, and the sign-off
run of route_24 checked DRC and LVS on that GDS.

``checks/handoff_pins.tcl`` compares every pin of the abstract with the pin
plan above (edge, spine height for the west and east pins, a channel of the
south row for the south pins, met2 or met3 for signals and met4 for ``clk``
and ``pclk``) and every port of the database. ``checks/handoff_timing.tcl``
times a sample of each interface (5 equalizer, 5 decoder and 11 APB ports)
flat on the database and through the model at the same corner, and compares
setup and hold of inputs and the maximum clock-to-output of outputs within
0.1 ns. It prints the minimum clock-to-output of the 10 sampled outputs but
does not judge it, because the model has one clock-to-output table.
``make handoff-selftest`` shows each check refusing a bad input. A run with
``HANDOFF_DB``, ``HANDOFF_GDS=`` and ``HANDOFF_SPEF=`` set builds the views
from another database with placement parasitics, as handoff_1 did.

route_24 built every view from its final database, and both checks passed
(run record route_24).

.. list-table:: Hand-off checks of route_24
   :header-rows: 1

   * - Check
     - Result
   * - pins
     - 229 ports, no fault
   * - port timing, ss_100C_1v60
     - 32 figures within 0.035 ns, no fault
   * - port timing, tt_025C_1v80
     - 32 figures within 0.008 ns, no fault
   * - port timing, ff_n40C_1v95
     - 32 figures within 0.007 ns, no fault

Open items at release 1.0
-------------------------

- The block is not signed off, because the clock trunk is not on met4 and
  met5 at double width and spacing and the project's trunk report fails.
  In route_24, 7,433 lines of the report fail over its 257 trunk nets
  (4,987 wire segments on met1 to met3 and 2,446 of 4,536 via stacks). The
  pre-route is off by default. It reached every pin of 85 of the then 142
  trunk nets in route_6c, and of 161 of 262 on the tree of route_12, where
  76 of the branches from a gate's clkbuf_16 to its group buffers were
  left.
- The ECO's detailed router can cut trunk nets that the ECO does not
  change. In route_21 it left five of them open, both clock port nets among
  them, and each of the three opens rounds that followed cut others while
  it routed the open ones again (5, 1 and 3 nets), after which the opens
  check passed at every corner. In route_24 the ECO found nothing to
  repair and changed no cell or wire, and its opens check found no open
  net, so no opens round ran. The cause is not fixed, and the flow allows
  five rounds.
- The clock-tree check judges the register clock pins. The SRAM clock pins
  arrive at 2.924 to 3.547 ns at ss_100C_1v60 (route_24), so the latest is
  0.047 ns over the 3.5 ns insertion limit if that limit covers macro clock
  pins.
- The models hold one clock-to-output table, which serves as the minimum
  too. Their minimum clock-to-output lies 0.578 to 4.034 ns above the flat
  figure at ss_100C_1v60 (route_24, worst on ``apb_pslverr``), so hold at
  the block's outputs must be checked in flat timing with the netlist and
  SPEF.
- The models leave out the 5% net derates, one cause of their differences
  from flat timing (up to 0.035 ns in route_24).
- DRC ran on the KLayout deck without the density rules, and DRC and LVS
  treat the SRAMs as black boxes (route_24).
- The functional phase of the scan simulation runs one pattern for 16 cycles
  with the other inputs idle, in two-state simulation, so a path from
  ``scan_in`` that needs other inputs or state to open can stay hidden.
- Macro timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
