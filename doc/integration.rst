Integration manual
==================

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of the
LTE-M modem, delivered as one hard block, ``nakhodka_drm``, on sky130hd. It
holds 39,084 synthesized cells (route_3c) and ten SRAM macros (two 512x32 and
eight 1024x8) and runs its core at 80 MHz and its APB port at 25 MHz. The block was
closed to the long-life view of the kit (see the design plan, Long-life view),
and every timing figure here includes its derates. What the ports carry is
specified in the interface specification. This manual gives what the modem's
top level must provide and keep.

Figures name the run they come from. The latest routed run is route_3c
(``runs/route_3.rst``, ``runs/signoff.csv``), whose sign-off verdict was
SIGNOFF OPEN, so the block is not signed off. handoff_1
(``runs/handoff_1.rst``) wrote the hand-off views from a placed and
clock-tree database of the same floorplan, without routing.

Outline and pins
----------------

The die is 3,362.6 x 1,691.84 um (5.689 mm2, route_3c), long east to west.
Its abstract obstructs every layer from nwell to met5 over all but the
northmost 10.64 um of the die, so the top level must not route across it. Signal pins are on met2 (south edge) and
met3 (west and east edges), at the die boundary.

.. list-table:: Pins by edge (positions from the abstract of handoff_1)
   :header-rows: 1

   * - Group
     - Ports
     - Edge and layer
     - Position (um)
     - Input delay
     - Output delay
   * - equalizer
     - ``eq_valid``, ``eq_ready``, ``eq_data[71:0]``
     - west, met3
     - y 657.22 to 955.06
     - 5.0 ns
     - 5.0 ns
   * - decoder
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_data[47:0]``
     - east, met3
     - y 791.86 to 995.86
     - 6.0 ns
     - 6.0 ns
   * - APB
     - ``apb_*`` (82 pins)
     - south, met2
     - x 1,233.49 to 1,813.09
     - 16 ns
     - 18 ns
   * - clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - south, met2
     - x 1,262.47 to 1,814.47
     - 
     - 
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, met2
     - x 1,452.91 to 1,846.21
     - 16 ns
     - 18 ns

The equalizer and decoder pins lie at the height of the spine between the
macro rows (y 656.6 to 1,038.14). ``clk`` sits at x 1,814.47 at the foot of
the clock trunk's column. Input and output delays are the budgets outside the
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
ss_100C_1v60, with the kit's RC extremes.

.. list-table:: Clock tree (route_3c, extracted parasitics of the flow)
   :header-rows: 1

   * - Corner
     - Insertion delay of ``clk``
     - Skew
   * - ss_100C_1v60
     - 3.359 ns
     - 0.510 ns
   * - tt_025C_1v80
     - 1.762 ns
     - 0.257 ns
   * - ff_n40C_1v95
     - 1.163 ns
     - 0.164 ns

The parent's tree must balance the block's ``clk`` pin against its own
registers with these insertion delays. The Liberty models state the block's
clock latency as ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs on
``clk`` and ``pclk``.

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

Eight chains of 821 and 822 flip-flops (route_3c) run from ``scan_in[i]`` to
``scan_out[i]``. To shift, the tester holds ``test_mode`` and ``scan_en`` at
1 and drives ``clk`` and ``pclk`` from one 25 MHz tester clock, in phase.
Chain 4 ends with the ``pclk`` flip-flops behind a lockup latch on ``clk``,
which covers the skew between the two trees. In
``test_mode`` the reset synchronizers pass ``rst_n`` and ``presetn`` straight
through, so the tester controls every asynchronous reset. The clock gates
open while ``scan_en`` is 1. The SRAMs are not in the chains.

Each ``scan_out`` is driven through an and2 with ``test_mode`` after the
chain's last flip-flop, so it is 0 whenever ``test_mode`` is 0. Case analysis
on ``test_mode`` removes the path from the chain to ``scan_out`` in
functional mode, and the test port keeps its 16 ns and 18 ns budgets there.
The gate was added after route_3c. On a scanned database of the current flow
the project's shift simulation (``make scan-check``) passed on all eight
chains, with the same chain lengths. Its functional phase, run with
``scan_en`` and ``test_mode`` at 0, showed no flip-flop affected by
``scan_in`` and every ``scan_out`` held at 0 (``runs/scan_1.rst``). In
functional operation ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_in`` should be tied low.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs (``vccd1`` and ``vssd1``). Its pins are the ends of the met5 straps on
the west and east edges, where the parent's ring must meet them. The static
IR drop was analysed with these points alone as sources, at x 1.0 um (west)
and x 3,361.14 um (east):

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points, y (um), on each edge
   * - ``VPWR``
     - 201.28, 527.68, 881.28, 1,207.68, 1,534.08
   * - ``VGND``
     - 187.68, 514.08, 867.68, 1,194.08, 1,520.48

.. list-table:: Static IR drop (route_3c, 104.0 mW on the workload at tt)
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Share of the 2% limit
     - Left for the levels above
   * - ``VPWR``
     - 13.6 mV (0.76%)
     - 38%
     - 22.4 mV (1.24%)
   * - ``VGND``
     - 13.0 mV (0.72%)
     - 36%
     - 23.0 mV (1.28%)

The drops of the levels add, so the parent's own drop from its supply to
these feed points must stay within what is left. The analysis counts 4 mW
for each 512x32 and 2.5 mW for each 1024x8 macro.

Clock trunk
-----------

The clock enters at the ``clk`` pin, rises on met4 through a channel to the
spine and runs along the spine on met5, with branches on met4 and met5 to the
last buffer before each leaf cluster. These 30 trunk nets (route_3c) carry a
rule of double width and spacing (met4 0.60 um, met5 3.20 um). Leaf nets use
the default rule on met1 to met4. The trunk lies inside the block's
obstruction, so the top level cannot touch it.

The trunk report (``make trunk-report``, ``checks/trunk_report.tcl``) lists
every wire segment of every trunk net in the routed database, one line each,
with its net, layer, rectangle, width and the width required, the spacing to
the nearest other shape with the spacing required, that neighbour's name and a
verdict (``ok`` or ``fail`` with the rule that failed). The check prints the
totals. In route_3c, 819 of 1,121 segments failed: 818 on met1 to met3
where the router reaches the buffer pins, and one met4 segment 0.47 um from a
neighbour against 0.6 um. The other 302 met4 and met5 segments meet the rule.

Macro timing
------------

The SRAM macros have only a typical Liberty view, so every path into or out
of a macro is timed with that view at every corner, derated late by 1.166
(1.10 x 1.06) and early by 0.90. Macro slack is therefore an estimate. The
macros launch read data after the falling edge of ``clk``, 0.36 to 0.51 ns
after it at the typical corner and about 0.6 ns derated, and the read data is
registered next to each macro. In route_3c the macros' clock pins were reached
2.826 to 3.421 ns after ``clk`` at ss_100C_1v60, and the block met setup by
+0.017 ns and hold by +0.123 ns, macro paths included (sign-off timing).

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

``checks/handoff_pins.tcl`` compares every pin of the abstract with the pin
plan above (edge, spine height, 450 um around the middle of the south edge,
met2 or met3 for signals and met4 for ``clk``) and every port of the database.
``checks/handoff_timing.tcl`` times a sample of each interface (5 equalizer,
5 decoder and 11 APB ports) flat on the database and through the model at the
same corner, and compares setup and hold of inputs and the clock-to-output of
outputs within 0.1 ns. ``make handoff-selftest`` shows each check refusing a
bad input. In handoff_1, on placement parasitics, the 32 judged figures of
each corner agreed within 0.082 ns at ss_100C_1v60, 0.029 ns at tt_025C_1v80
and 0.019 ns at ff_n40C_1v95. A run with ``HANDOFF_DB``,
``HANDOFF_GDS=`` and ``HANDOFF_SPEF=`` set builds the views from another
database with placement parasitics, as handoff_1 did.

Open items at release
---------------------

- The block is not signed off. route_3c stands open on 18 nets over the
  antenna ratio and on 2 of 6,575 clock pins at 167 ps of slew at
  tt_025C_1v80 against 150 ps.
- 218 nets of the block carry met5 wire (route_3c), against the plan's
  signals on met1 to met4. They lie under the block's obstruction.
- 819 of 1,121 trunk segments fail the trunk rule (route_3c).
- ``clk`` is on met2, while the pin plan has the clock enter on met4, so the
  pin check fails on it (handoff_1).
- The route_3c database predates the ``test_mode`` gate on ``scan_out``, so
  views built from it show the chain tails on ``scan_out`` in functional
  mode. The hand-off views must be rebuilt from a routed run that includes
  the gate, and no such run exists yet.
- The models hold one clock-to-output table, which serves as the minimum too.
  Their minimum clock-to-output lies 0.4 to 3.9 ns above the flat figure at
  ss_100C_1v60 (handoff_1), so hold at the block's outputs must be checked in flat timing
  with the netlist and SPEF.
- The models leave out the 5% net derates, one cause of their differences
  from flat timing (up to 0.082 ns in handoff_1).
- No hand-off view has been built from a routed database with this flow, and
  the GDS, SPEF and trunk report of the hand-off were not checked here.
- Macro timing rests on typical-only SRAM views and is an estimate.
