Integration manual
==================

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of the
LTE-M modem, delivered as one hard block, ``nakhodka_drm``, on sky130hd. In
route_25 it holds 39,084 synthesized cells, with 454,034 um2 of cell area,
and ten SRAM macros (two 512x32 and eight 1024x8), and runs its core at
80 MHz and its APB port at 25 MHz. The block is built against the long-life
view of the kit (see "Nakhodka-DRM design plan", section Long-life view),
and every timing figure here includes its derates. What the ports carry is
specified in "Nakhodka-DRM interface". This manual gives what the modem's
top level must provide and keep.

This edition covers release 1.1. Figures name the run they come from. The
latest complete run is route_25 (run record route_25), a ``make signoff``
with ``--record`` at eight threads from an empty build of commit
``a44ebe6``, through every stage, the hand-off views, the project's checks
and the whole sign-off run. The sign-off command of route_25 ended with this
verdict::

    SIGNOFF PASS nakhodka_drm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's own checks, 13 passed and one failed, the trunk report. The
floorplan check on the final database and the clock-tree check passed. The
block is therefore not signed off (see Open items at release 1.1). route_25
keeps the floorplan, pins and power grid of route_24 (commit ``52bbf02``),
the previous complete run, and replaces it in every figure that it reports.
Figures that route_25 did not report, such as placements and counts of the
tree stage, still name route_24. The figures of the trunk pre-route come
from route_6c, route_12 and trunk_25, and those of the ECO's held route from
eco_25.

Runs since release 1.1 change what follows for the top level, and their
figures do not replace this edition's. The event crossing drops core events
raised while a ``presetn`` flush is in progress. In shift mode the scan links
between ``clk`` and ``pclk`` are timed as synchronous paths (see Clocks and
modes). Latency is counted from a block's last RE. A block whose final window
ends before an earlier block's readout has ended waits for that readout, and
the limit then counts from that readout's last beat; counted from its own
last RE, such a block can take 537 cycles (bench case
``latency_short_block``). In route_30 (commit ``4082cea``) the tree stage
gives far SRAM clock buffers drivers of their own and brings early SRAM clock
pins to the median register arrival: ``clk`` insertion delay 3.265 ns, skew
0.513 ns and clock-net transition 0.466 ns at ss, ``pclk`` 2.104, 0.200 and
0.408 ns, and setup slack +0.031 ns at ss on the port path ``apb_penable`` to
``apb_pslverr``. route_31, a ``make signoff`` from an empty build of commit
``49eb7e8``, wrote the same databases byte for byte. The RTL can be built
with four lanes, and the bench passes there with a worst block latency of
553 cycles against 980 (run record lanes_1).

Outline and pins
----------------

The die is 3,362.6 x 1,691.84 um (5,688,981 um2, aspect 1.988, route_25), long
east to west. Its abstract obstructs every layer from nwell to met5 over all
but the northmost 10.64 um of the die, so the top level must not route across
it. Signal pins are on met3 on the west and east edges and on met2 on the
south edge, and ``clk`` and ``pclk`` are on met4, all at the die boundary.

.. list-table:: Pins by edge (pin centers in the abstract of route_25)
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
macro rows (y 511.89 to 1,179.95 in the abstract of route_25). The south pins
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
of route_25 is over the 1.0 ns slew limit at any corner. Its worst data slew
is 0.459 ns at ss_100C_1v60, on the ``addr1[1]`` pin of soft-buffer bank 7.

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

Hold uncertainty is 50 ps on both clocks. In functional mode ``clk`` and
``pclk`` are asynchronous. Every crossing between them lies inside the block,
enters a synchronizer and is bounded by ``set_max_delay`` to the shorter
period, so the top level needs no exception between them for this block. In
shift mode both come from one tester clock in phase. The scan links between
them (the lockup latch into the first ``pclk`` flip-flop and that chain's
last ``pclk`` flip-flop to its ``scan_out``) are then timed as synchronous
paths with clock latency and hold, and only the functional paths into D pins,
which carry nothing while ``scan_en`` is 1, keep the crossing bound. ``clk`` must
have a duty cycle near 50%, because the SRAMs launch read data after the
falling edge. Setup was closed at ss_100C_1v60 and hold at ff_n40C_1v95 and
ss_100C_1v60, with the kit's RC extremes. Sign-off timing of route_25 gave
+0.393 ns of setup slack at ss_100C_1v60, and hold slack of +0.078 ns at
ff_n40C_1v95, +0.174 ns at tt_025C_1v80 and +0.334 ns at ss_100C_1v60. The
worst clock slew at tt_025C_1v80 is 133 ps, against the sign-off limit of
150 ps.

.. list-table:: Clock trees (route_25, ``checks/clock_tree.tcl`` on the final SPEF of each corner, every sink)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay
     - ``clk`` skew
     - ``clk`` register clock pins
     - SRAM clock pins
     - ``pclk`` insertion delay
     - ``pclk`` skew
   * - ss_100C_1v60
     - 3.421 ns
     - 0.569 ns
     - 2.954 to 3.421 ns
     - 2.852 to 3.263 ns
     - 2.356 ns
     - 0.291 ns
   * - tt_025C_1v80
     - 1.798 ns
     - 0.283 ns
     - 1.581 to 1.798 ns
     - 1.516 to 1.733 ns
     - 1.274 ns
     - 0.159 ns
   * - ff_n40C_1v95
     - 1.183 ns
     - 0.181 ns
     - 1.041 to 1.183 ns
     - 1.002 to 1.150 ns
     - 0.849 ns
     - 0.106 ns

``clk`` reaches 6,148 registers and 20 macro clock pins, and ``pclk`` reaches
426 registers (route_24). The check judges insertion delay and skew over
every sink of both clocks, register and SRAM clock pins alike, at every
corner. Every figure is within the specification's 3.5 ns and 0.6 ns, and at
ss_100C_1v60 the insertion delay of ``clk`` has 79 ps to spare and its skew
31 ps. At every corner the latest ``clk`` sink is a gain-table register
behind a clock gate, and the earliest is the ``clk1`` pin of soft-buffer
bank 3 (``u_soft_path/u_soft_buffer/u_bank3/u_macro/clk1``). At
ss_100C_1v60 that pin arrives 0.102 ns before the earliest register and sets
the skew. This offset is not intended (see Open items at release 1.1).

The tree stage moves each of the 84 clock gates to the centre of its
registers. A clkbuf_16 in the row over each gate, or beside the gate where
that row has no room (32 gates in route_24), drives one clkbuf_16 for each
group of at most 4 registers, placed 100 um from the gate towards its
group (390 groups in route_24; 50 um before commit ``cdb1919``). The leaf buffers of ``pclk`` that the tree
builder left more than 50 um from their registers are moved to the centre
of those registers (14 in route_24). The stage then delays the early taps with
clkbuf_4 stages, so that the latest register of every tap arrives at about
the same time. route_24 has 29 of these delay buffers and none ahead of the
gates' tap. An SRAM clock pin more than 250 um from its leaf buffer has its
clkbuf_16 fed one level up the tree, from the net into the leaf buffer's
driver, with a clkbuf_8 halfway and a clkbuf_8 beside the pin. Only the
``clk1`` pin of bank 3 is that far (550 um). In route_24, before this
change, it arrived last of all sinks, at 3.547 ns at ss_100C_1v60. The
design plan gives the structure and the trials behind it ("Nakhodka-DRM
design plan", section Clock structure).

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
On the routed netlist of route_25 the project's shift simulation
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
run in ``VPWR`` and ``VGND`` pairs 1.6 um apart, and the abstract of route_25
has 60 strap ends of each rail on each edge. They stand every 27.2 um, but
for one pair left out at y 839.68 to 844.48 um in the middle of the spine,
where the met5 band of the clock trunk is kept clear of straps. The static IR
drop is analysed with five feed points of each rail on each edge alone as
sources, at x 1.0 um (west) and x 3,361.14 um (east).

.. list-table:: Feed points, y (um), on each edge (strap centres in the abstract of route_25)
   :header-rows: 1

   * - Rail
     - Feed points
   * - ``VPWR``
     - 190.88, 517.28, 870.88, 1,197.28, 1,523.68
   * - ``VGND``
     - 187.68, 514.08, 867.68, 1,194.08, 1,520.48

route_25 drew 104.0 mW on the workload at tt, and its sign-off grid check
passed. In route_24 the grid check found every supply pin on its net, the
clock-tree cells included, and the worst drop of both rails lay at the macro
of soft-buffer bank 1 (``u_bank1``).

.. list-table:: Static IR drop (route_25, 104.0 mW on the workload at tt)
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
netlist, 257 of them in route_25, both clock port nets included. The trunk
lies inside the block's obstruction, so the top level cannot touch it.

The long-life view puts the trunk on met4 and met5 at double width and
spacing (met4 0.60 um, met5 3.20 um). The stage can pre-route it so, but the
pre-route is a flow setting that is off by default (``TRUNK_PREROUTE=1``
turns it on). In route_6c its search reached every pin of 85 of the then
142 nets but not the 57 in the clock-gate cluster of the gain table, where
all 84 gates sat within 84 x 90 um and the met5 tracks ran out, and the
routed attempt stopped the detailed router on a trunk buffer pin without
access (DRT-1231). With the pre-route off, as in route_25, the stage locks
the trunk nets and their cells (257 nets and 972 cells in route_25) and
keeps them from repair. The nets keep the double rule, and the routers lay
them on met1 to met4 like every other clock net. In route_24 most of their
segments on met1 and met2 are short pieces at the pins, but a few are long,
the longest 427.2 um of met2 on the output net of the APB root
(``clock_apb_root``), which climbs the trunk channel to the tree. The trunk
is not on met4 and met5 in any complete run.

trunk_25 gave the trunk alone to the tool's own routers, on the tree
stage's database before any other net was wired. Its best trial reached
every pin of all 256 nets with no routing violation, once the group buffers
behind the clock gates were moved towards their groups vertically, the met5
straps over the gain table were cut and met4 over the macros was closed to
the global router. That route still left 4,274 failing lines of the trunk
report on the trunk alone, from jogs on met1 to met3 at the pins and their
met3 areas, and 7 nets over the antenna ratio, and its tree missed the clock
slew limit at tt on 11 pins. Release 1.1 therefore keeps the pre-route off.

After release 1.1 the flow gained a trunk stage, off by default, which routes
the trunk alone with the tool's routers, cuts the met5 straps and their vias
over the gain table's clock gates (x 620 to 880 um, y 370 to 930 um), places
a diode beside each trunk input over the antenna ratio and fixes the wiring
before any other net is routed (trunk_26). On route_26's trunk stage the
trunk has 35.2 mm of met4 and 15.4 mm of met5 at the double rule and 16
diodes, and every sink arrives within the limits on the trunk's own
extraction (insertion 3.178 ns and skew 0.569 ns at ss). That run stopped in
its global route stage, and route_28 in its route stage, so no hand-off view,
IR drop or timing figure of this manual comes from the stage, and the strap
cut's IR drop has not been analysed.

The trunk report (``make trunk-report``, ``checks/trunk_report.tcl``) reads
every trunk net of the routed database, the router's min-area patches
included. It prints a line for each wire, each via stack and each net. A
wire line gives the net, layer, rectangle, width and the width required, the
spacing to the nearest shape of any other net with the double spacing
required, that neighbour's name and a verdict (``ok`` or ``fail`` with the
reasons). Other trunk nets and the power straps count as neighbours. A via
stack line gives the stack's met1 to met3 landings and its footprint. A
met1 to met3 shape outside a stack's footprint fails (``fail(wire)``), as
does a met3 landing under the 0.24 um2 minimum area (``fail(area)``). A met4
or met5 landing is judged together with the net's own wire on that layer
(``fail(landing)``), and a net that is unrouted or in more than one piece
fails (``fail(unrouted)``, ``fail(open)``). The report ends with a summary
and fails on any failing line::

    trunk nets N, wires W, vias V in via stacks S with joined shapes J, failing F of L lines (wires a, via stacks b, nets c)

The report took this form in commit ``e14f147``, after route_25. On a copy
of route_25's route database, before its ECO, it gives 6,172 failing lines
of 9,025, of which 4,164 are wires on met1 to met3 and 2,008 are via stacks.

route_25 ran the report's earlier form, which judged each wire segment by
layer, width and spacing and each via stack by its met3 landing area and
met4 width. It counted 257 trunk nets, 10,592 wires and vias, 4,393 via
stacks and 7,119 failing lines.

.. list-table:: Trunk report of route_25 (earlier form)
   :header-rows: 1

   * - Lines
     - Failing
     - Rules failed
   * - wire segments on met1 to met3
     - 4,693
     - layer, width and spacing (3,140), layer and width (1,553)
   * - wire segments on met4
     - 3
     - spacing (3)
   * - via stacks
     - 2,423 of 4,393
     - met3 landing area (1,342), met3 landing area and met4 width (1,081)
   * - nets
     - 0 of 257
     - 

Every trunk net is in one piece. The failing lines are the segments that the
routers laid on met1 to met3, the via stacks whose met3 landing is too small
and three met4 segments. Those lie 0.455 um from the net that route_25's ECO
rerouted (``u_symbol_path/u_gain_table/_0049_``), against the trunk's
0.6 um. Before the ECO no trunk segment had a spacing fault.

Macro timing
------------

The SRAM macros have only a typical Liberty view, so every path into or out
of a macro is timed with that view at every corner, derated late by 1.166
(1.10 x 1.06) and early by 0.90. Macro slack is therefore an estimate. The
macros launch read data after the falling edge of ``clk``, 0.36 to 0.51 ns
after it at the typical corner and about 0.6 ns derated, and the read data is
registered next to each macro. In route_25 the macros' clock pins were
reached 2.852 to 3.263 ns after ``clk`` at ss_100C_1v60, and the sign-off
slack given under Clocks and modes includes the macro paths.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database
(``build/flow/6_final.odb``, ``6_final.gds`` and the extracted
``6_final_<corner>.spef``) into ``build/flow/handoff/``, rebuilding the flow
first where its inputs changed. It then checks the abstract and the models,
and fails on a missing file or a failed check. The trunk report is written
into the views as it stands, and its failure does not fail ``make handoff``.
The views of route_25 carry the report in its earlier form.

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
run of route_25 checked DRC and LVS on that GDS.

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

route_25 built every view from its final database, and both checks passed
(run record route_25).

.. list-table:: Hand-off checks of route_25
   :header-rows: 1

   * - Check
     - Result
   * - pins
     - 229 ports, no fault
   * - port timing, ss_100C_1v60
     - passed
   * - port timing, tt_025C_1v80
     - passed
   * - port timing, ff_n40C_1v95
     - passed

Open items at release 1.1
-------------------------

- The block is not signed off, because the clock trunk is not on met4 and
  met5 at double width and spacing and the project's trunk report fails.
  In route_25, 7,119 lines of the report's earlier form fail over its 257
  trunk nets (4,693 wire segments on met1 to met3, 2,423 of 4,393 via
  stacks and three met4 segments beside the ECO's rerouted net). The
  report's current form gives 6,172 failing lines of 9,025 on route_25's
  route database before the ECO. The pre-route is off by default. It
  reached every pin of 85 of the then 142 trunk nets in route_6c, and of
  161 of 262 on the tree of route_12. The tool's routers on the trunk alone
  (trunk_25) reached every pin of all 256 nets without a routing violation
  but left 4,274 failing lines from jogs on met1 to met3, 7 nets over the
  antenna ratio and a tree that missed the clock slew limit at tt on 11 pins.
- route_25's ECO (the code of ``a44ebe6``) resized
  ``u_symbol_path/u_gain_table/_7134_`` to a nor2_8 and rerouted three
  nets. Its detailed route cut ``clk``, ``pclk`` and ``clock_gated_63``,
  which it had not touched, and one opens round routed them again, after
  which the opens check passed at every corner. From commit ``449e021`` the
  ECO stage holds every net outside its route list as special wiring during
  its detailed route, and fails on any trunk net changed or any other net
  changed outside its log. On a two-buffer edit (eco_25) it changed no trunk
  net and no unlogged net, against 257 and 27 without the hold. Whether the
  router keeps the trunk's double spacing from held wiring was not measured,
  so a rerouted net can still be laid at the default spacing beside a trunk
  wire. The opens rounds still route without the hold, and the ECO's
  antenna rounds after a held route have not run.
- From route_25 the clock-tree check judges every sink of ``clk`` and
  ``pclk``, SRAM clock pins included, and every one is within the limits at
  every corner. Bank 3's ``clk1`` is the earliest sink at every corner. At
  ss_100C_1v60 it arrives 0.102 ns before the earliest register and sets the
  skew of ``clk`` at 0.569 ns, 31 ps under the limit. The offset is not
  intended. The insertion delay at ss_100C_1v60 has 79 ps to spare.
- The models hold one clock-to-output table, which serves as the minimum
  too. Their minimum clock-to-output lies 0.578 to 4.034 ns above the flat
  figure at ss_100C_1v60 (route_24, worst on ``apb_pslverr``), so hold at
  the block's outputs must be checked in flat timing with the netlist and
  SPEF.
- The models leave out the 5% net derates, one cause of their differences
  from flat timing (up to 0.035 ns in route_24).
- DRC ran on the KLayout deck without the density rules, and DRC and LVS
  treat the SRAMs as black boxes (route_25).
- The functional phase of the scan simulation runs one pattern for 16 cycles
  with the other inputs idle, in two-state simulation, so a path from
  ``scan_in`` that needs other inputs or state to open can stay hidden.
- Macro timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
