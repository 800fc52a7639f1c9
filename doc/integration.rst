Integration manual
==================

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of the
LTE-M modem, delivered as one hard block, ``nakhodka_drm``, on sky130hd. It
holds 39,084 synthesized cells (route_5) and ten SRAM macros (two 512x32 and
eight 1024x8) and runs its core at 80 MHz and its APB port at 25 MHz. The
block is built against the long-life view of the kit (see the design plan,
Long-life view), and every timing figure here includes its derates. What the
ports carry is specified in the interface specification. This manual gives
what the modem's top level must provide and keep.

Figures name the run they come from. The latest complete run is route_5
(``runs/route_5.rst``, ``runs/signoff.csv``), a ``make signoff`` from a clean
clone of commit ``0c3f82e`` through the final stage, the hand-off views and
the whole sign-off run. Its verdict was SIGNOFF FAIL, so the block is not
signed off. The flow has changed since that commit in the power grid, the
clock trunk and the scan stage, and the sections below say where a figure of
route_5 no longer describes what the current flow builds.

Outline and pins
----------------

The die is 3,362.6 x 1,691.84 um (5,688,981 um2, aspect 1.988, route_5), long
east to west. Its abstract obstructs every layer from nwell to met5 over all
but the northmost 10.64 um of the die, so the top level must not route across
it. Signal pins are on met3 on the west and east edges and on met2 on the
south edge, and ``clk`` and ``pclk`` are on met4, all at the die boundary.

.. list-table:: Pins by edge (pin centers in the abstract of route_5)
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
macro rows (y 511.89 to 1,179.95 in the abstract of route_5). The south pins
enter through three channels of the south row, so that no pin net runs along
a corridor under the macros: the APB inputs through the channel between B0
and B1 (x 1,269.04 to 1,369.42), the clocks, resets, test and scan pins
through the trunk channel between B1 and B2 (x 1,824.72 to 1,925.10), and the
APB outputs through the channel between B2 and B3 (x 2,380.40 to 2,480.78).
``clk`` runs on met4 from its pin up the trunk channel to the root buffer
above the south corridor. Input and output delays are the budgets outside the
block, in both modes, counted from the mean clock arrival at the block's
registers. Every port was timed with a sky130_fd_sc_hd__buf_2 driver and a
10 fF load, so a weaker driver or a heavier load must be accounted for at
the top. The test budgets count against ``clk``.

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
ss_100C_1v60, with the kit's RC extremes. Sign-off timing of route_5 gave
+0.281 ns of setup slack and +0.129 ns of hold slack.

.. list-table:: Clock tree of ``clk`` (route_5, ``checks/clock_tree.tcl`` on the flow's SPEF)
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Macro clock pins
   * - ss_100C_1v60
     - 3.421 ns
     - 0.740 ns
     - 2.817 to 3.330 ns
   * - tt_025C_1v80
     - 1.839 ns
     - 0.406 ns
     - 1.507 to 1.779 ns
   * - ff_n40C_1v95
     - 1.223 ns
     - 0.271 ns
     - 0.996 to 1.178 ns

The skew at ss_100C_1v60 is over the specification's 0.6 ns. The latest
registers are those of tap 0 at the western end, on 1,300 um of spine routed
on met1 to met4, and the earliest are in the de-rate-matcher. The parent's
tree must balance the block's ``clk`` pin against its own registers with
these insertion delays. The Liberty models state the block's clock latency as
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs on ``clk`` and
``pclk``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock, and it clears only registers of its own
domain. No port accepts a transfer while the logic behind it is in reset.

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

Eight chains of 821 and 822 flip-flops (route_5) run from ``scan_in[i]`` to
``scan_out[i]``. To shift, the tester holds ``test_mode`` and ``scan_en`` at
1 and drives ``clk`` and ``pclk`` from one 25 MHz tester clock, in phase.
The chain that carries the ``pclk`` flip-flops ends its ``clk`` part with a
lockup latch on ``clk``, which covers the skew between the two trees. Which
chain that is follows the placement (chain 3 and ``scan_lockup_3`` in
route_5). In ``test_mode`` the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, so the tester controls every asynchronous
reset. The clock gates open while ``scan_en`` is 1. The SRAMs are not in the
chains.

Each ``scan_out`` is driven through an and2 with ``test_mode`` after the
chain's last flip-flop, so it is 0 whenever ``test_mode`` is 0. Case analysis
on ``test_mode`` removes the path from the chain to ``scan_out`` in
functional mode, and the test port keeps its 16 ns and 18 ns budgets there.
On route_5's routed netlist the project's shift simulation
(``make scan-check``) passed on all eight chains. Its functional phase, run
with ``scan_en`` and ``test_mode`` at 0, found no flip-flop changed by
``scan_in`` and every ``scan_out`` held at 0 (the method is described in
``runs/scan_bench_1.rst``). In functional operation ``test_mode`` and ``scan_en``
must be held at 0, and ``scan_in`` should be tied low.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs (``vccd1`` and ``vssd1``). Its pins are the ends of the met5 straps on
the west and east edges, where the parent's ring must meet them. The abstract
of route_5 has 60 strap ends of each rail on each edge, every 27.2 um. The
static IR drop is analysed with five feed points of each rail on each edge
alone as sources, at x 1.0 um (west) and x 3,361.14 um (east).

The current flow sets the met5 straps in ``VPWR`` and ``VGND`` pairs 1.6 um
apart, which moved every ``VPWR`` strap 10.4 um down. route_5 was built
before that change, so its abstract and its IR analysis have the earlier
``VPWR`` positions. The ``VGND`` straps did not move.

.. list-table:: Feed points, y (um), on each edge
   :header-rows: 1

   * - Rail
     - route_5
     - Current flow
   * - ``VPWR``
     - 201.28, 527.68, 881.28, 1,207.68, 1,534.08
     - 190.88, 517.28, 870.88, 1,197.28, 1,523.68
   * - ``VGND``
     - 187.68, 514.08, 867.68, 1,194.08, 1,520.48
     - 187.68, 514.08, 867.68, 1,194.08, 1,520.48

.. list-table:: Static IR drop (route_5, 104.0 mW on the workload at tt)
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

The drops of the levels add, so the parent's own drop from its supply to
these feed points must stay within what is left. The analysis counts 4 mW
for each 512x32 and 2.5 mW for each 1024x8 macro, and the SRAM power rests on
their typical-only views, so the drop is an estimate. No IR figure exists yet
for the grid with the moved ``VPWR`` straps.

Clock trunk
-----------

The clock enters at the ``clk`` pin on met4 and rises through the trunk
channel to three spine drivers, which feed the taps along the spine. Every
clock net that does not drive registers, latches or macro clock pins is a
trunk net: the root and spine nets, every inner level of each tap's tree,
each clock gate's input net and the net from the gate to the clkbuf_16 that
drives its registers. The trunk stage (``flow/trunk.py``) finds these nets
from the netlist, 142 of them on route_6c's clock-tree database. The trunk
lies inside the block's obstruction, so the top level cannot touch it.

The long-life view puts the trunk on met4 and met5 at double width and
spacing (met4 0.60 um, met5 3.20 um). The stage can pre-route it so, but the
pre-route is a flow setting that is off by default (``TRUNK_PREROUTE=1`` turns
it on). In route_6c its search reached every pin of 85 of the 142 nets but
not the 57 in the clock-gate cluster of the gain table, where all 84 gates
sit within 84 x 90 um and the met5 tracks run out, and the routed attempt
stopped the detailed router on a trunk buffer pin without access
(DRT-1231). With the pre-route off, the trunk nets keep the double rule,
their cells are locked and kept from repair, and the routers take them on
met1 to met4 with the other nets. The trunk is therefore not on met4 and
met5 in any complete run.

The trunk report (``make trunk-report``, ``checks/trunk_report.tcl``) lists
every wire segment and via stack of every trunk net in the routed database,
one line each, with its net, layer, rectangle, width and the width required,
the spacing to the nearest other shape with the spacing required, that
neighbour's name and a verdict (``ok`` or ``fail`` with the rules that
failed). It prints the totals and fails on any failing segment. route_5 ran
before the trunk set was widened and had 33 trunk nets. Its report failed
851 of 915 segments, 271 on layer and width and 580 on layer, width and
spacing, because those segments lie on met1 to met3 or on met4 at the default
width. The other 64 segments are on met4 at double width and spacing.

Macro timing
------------

The SRAM macros have only a typical Liberty view, so every path into or out
of a macro is timed with that view at every corner, derated late by 1.166
(1.10 x 1.06) and early by 0.90. Macro slack is therefore an estimate. The
macros launch read data after the falling edge of ``clk``, 0.36 to 0.51 ns
after it at the typical corner and about 0.6 ns derated, and the read data is
registered next to each macro. In route_5 the macros' clock pins were reached
2.817 to 3.330 ns after ``clk`` at ss_100C_1v60, and the block met setup by
+0.281 ns and hold by +0.129 ns, macro paths included (sign-off timing).

Hand-off views
--------------

``make handoff`` builds every view from the final routed database
(``build/flow/6_final.odb``, ``6_final.gds`` and the extracted
``6_final_<corner>.spef``) into ``build/flow/handoff/``, rebuilding the flow
first where its inputs changed. It then checks the abstract and the models,
and fails on a missing file or a failed check.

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

Each timing model is written in an OpenROAD session of its own, with only its
corner loaded, from the SDC without ``set_driving_cell``. OpenSTA's
``write_timing_model`` sets the SDC's derates aside, so the session reads
Liberty copies whose cell delays carry them (late for the max and early for
the min analysis). The net derates are not carried. The SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and read the variable
``SIGNOFF_ROLE`` (slow, typical or fast) to choose the derates. The SPEF files
use ``|`` as their hierarchy divider, because the flat netlist's names contain
``/``.

The GDS and SPEF files are copies of the final stage's, and route_5's
sign-off run checked DRC and LVS on that GDS.

``checks/handoff_pins.tcl`` compares every pin of the abstract with the pin
plan above (edge, spine height for the west and east pins, a channel of the
south row for the south pins, met2 or met3 for signals and met4 for ``clk``
and ``pclk``) and every port of the database. ``checks/handoff_timing.tcl``
times a sample of each interface (5 equalizer, 5 decoder and 11 APB ports)
flat on the database and through the model at the same corner, and compares
setup and hold of inputs and the clock-to-output of outputs within 0.1 ns.
``make handoff-selftest`` shows each check refusing a bad input. A run with
``HANDOFF_DB``, ``HANDOFF_GDS=`` and ``HANDOFF_SPEF=`` set builds the views
from another database with placement parasitics, as handoff_1 did.

route_5 built every view from its routed database. Its pin check was the
earlier one, which held the south pins to 450 um around the middle of the
south edge and ``pclk`` to met2 or met3, and it failed on the 35 APB outputs
(710 to 757 um from the middle) and on ``pclk``, so ``make handoff`` failed.
The corrected check, run again on route_5's abstract, gives 229 ports and no
fault. On extracted parasitics the 32 judged figures of each corner agreed
within 0.035 ns at ss_100C_1v60, 0.011 ns at tt_025C_1v80 and 0.008 ns at
ff_n40C_1v95 (route_5), with no fault.

Open items at release
---------------------

- The block is not signed off. route_5 ended SIGNOFF FAIL. Structure failed
  on the scan lockup latch ``scan_lockup_3``, which the configuration did not
  list, and crossings failed because that latch took its data from the first
  stage of the descriptor FIFO's flush synchronizer. Clocks failed only on a
  pending row that no longer matched a fault, because the clock slew at
  tt_025C_1v80 passed at every pin. The scan stage and the configuration were
  changed after route_5 so that the latch never follows a synchronizer's
  first stage and any chain's lockup latch is allowed. With the new
  configuration the structure check passes on route_5's netlist, and no
  complete run has confirmed the crossings yet.
- 4 nets are over the antenna ratio, all on met1, the worst
  (``u_soft_path/u_readout/net5474`` at ``entry[6]`` D) at 579.75 against
  400 (route_5). None of them ends on an SRAM input. The route stage repairs
  antennas once after detailed route and keeps what its second detailed
  route makes.
- The skew of ``clk`` is 0.740 ns at ss_100C_1v60 against 0.6 ns (route_5).
  The western taps 0 and 1 arrive last, on 1,300 um of spine routed on met1
  to met4. route_3c, with the trunk on met5, had 0.510 ns.
- The clock trunk is not on met4 and met5 at double width and spacing. In
  route_5, 851 of 915 segments of its 33 trunk nets fail the trunk report.
  The pre-route reached every pin of 85 of the 142 trunk nets but not the 57
  in the clock-gate cluster of the gain table (route_6c), and it is off by
  default. Spreading the gates of that cluster has not been tried.
- ``make handoff`` has not run to a pass in a complete run. Its pin check was
  corrected after route_5 and passes on route_5's abstract.
- route_5's views predate the later changes of the flow: the ``VPWR`` straps
  moved with the met5 pairs, the trunk set grew to 142 nets, the lockup latch
  placement changed, and each clock gate's clkbuf_16 now drives the gate's
  registers (195 hold buffers at the tree stage in route_6c against 577 in
  route_4). The views must be rebuilt from a complete run of the current
  flow, and the feed points and IR figures checked again.
- The ECO stage found nothing to repair in route_5 and routed nothing, so
  whether its detailed route leaves untouched nets alone was not tested
  again (route_3a opened ``clock_spine_2``).
- The models hold one clock-to-output table, which serves as the minimum
  too. Their minimum clock-to-output lies 0.507 to 3.616 ns above the flat
  figure at ss_100C_1v60 (route_5, worst on ``apb_pslverr``), so hold at the
  block's outputs must be checked in flat timing with the netlist and SPEF.
- The models leave out the 5% net derates, one cause of their differences
  from flat timing (up to 0.035 ns in route_5).
- DRC ran on the KLayout deck without the density rules, and DRC and LVS
  treat the SRAMs as black boxes (route_5).
- The functional phase of the scan simulation runs one pattern for 16 cycles
  with the other inputs idle, in two-state simulation, so a path from
  ``scan_in`` that needs other inputs or state to open can stay hidden.
- Macro timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
