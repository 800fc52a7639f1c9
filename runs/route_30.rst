route_30: SRAM clock feeds of their own, SRAM clock pins balanced, five ECO attempts
====================================================================================

A clone of ``0172089`` beside the locked limits, on a copy of route_29's
build from which the route and ECO results were left out, so that
synthesis, floorplan, power grid, placement and scan were not run again.
``make global_route TRUNK_PREROUTE=0 NUM_CORES=6`` ran the tree stage,
trunk list and global route at six threads as a trial, judged at global
route (below). ``make signoff TRUNK_PREROUTE=0 SIGNOFF_ARGS=--record`` at
eight threads then ran the route stage and everything after it; the clone
took ``4082cea`` (the ECO stage's record of violations, five attempts)
before its ECO stage ran. The tree stage is route_29's with two more
steps:

- an SRAM clock buffer more than 300 um from the driver of the net that
  feeds it gets a driver of its own beside that driver, at the same depth
  (six pins: c0's clk1 and the clk0 of banks 1, 3, 5, 6 and 7);
- an SRAM clock pin that arrives early at ss gets clkbuf_4 stages up to the
  median register arrival (four pins, one stage each).

The sign-off command ended::

    SIGNOFF FAIL nakhodka_drm (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended ``signoff: 12 passed, 2 failed`` (trunk report
and the sign-off command). The clocks check failed only on the pending row
for clock slew at tt: "nothing fails under the pending row ... remove the
row" (139.12 ps against 150). A second pass of the sign-off command on the
same build at ``8da562b``, which took that row and the clock-net transition
row out of ``signoff/pending``, ended::

    SIGNOFF OPEN nakhodka_drm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

with the clocks check passed and the record check at 27 of 27 against
route_30's recorded figures. The goal left open is the latency row.
``route_30_excerpts.txt`` holds the command's line for each check, the clock
check, the opens, the trunk report and the ECO (``scripts/run_excerpts.sh``),
and ``route_30.png`` is its ``6_final.png``.

Judged at global route
----------------------

Against route_29's tree, by the timer's global-route estimate at ss on each
run's ``5_1_grt.odb`` (a script outside the flow, the project's clock check
being written for SPEF or placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_29's tree
     - route_30's tree
   * - clk skew and insertion over every sink
     - 0.515, 3.392 ns
     - 0.448, 3.372 ns
   * - clock network pins over 0.5 ns
     - 20 (14 on ``clknet_1_1__leaf_clock_tap_7``, 6 on ``clock_spine_0``)
     - 6 (all on ``clock_spine_0``)
   * - setup at ss after repair
     - +0.036 ns
     - +0.147 ns

The estimate put ``clock_spine_0`` over in both, and route_29's routed
database had it under 0.5 ns, so the route went ahead. On route_29 the
estimate read skew 0.11 ns lower than the routed extraction (0.515 against
0.624).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - tree, trunk list
     - 77 s, 2 s (six threads)
     - 17 leaf buffers moved, 14 dummy loads beside them; target 3.434 ns;
       24 delay buffers at the taps and 4 at SRAM pins; 121 hold buffers
       (route_27: 113); 265 trunk nets
   * - global route
     - 228 s (six threads)
     - overflow 0; setup -1.317 ns at ss before repair and +0.147 after,
       hold +0.054 ns at ff; 232 SRAM input drivers, 0 resized and 15 moved
   * - route
     - 5,628 s (eight threads)
     - antenna rounds on 135, 11 and 1 nets (875, 101 and 27 diodes), 15
       diodes on trunk nets
   * - ECO
     - 106 s, first attempt
     - setup +0.032 ns, hold +0.090 ns, 0 slew or capacitance violations;
       ``u_desc_fifo/words[31]`` moved off a branch net, 7 nets rerouted
       with 43,604 held, 0 outside the log, 0 trunk nets changed

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - passed: ``clk`` 3.265 ns insertion, 0.513 ns skew and 0.466 ns
       transition at ss; 1.735, 0.271 and 0.298 at tt; 1.148, 0.181 and
       0.217 at ff; ``pclk`` 2.104, 0.200 and 0.408 at ss
   * - hand-off views and their self-test, four-state check, checkers,
       floorplan check (placed and final), opens at every corner, signal
       layers, scan shift, self-tests
     - passed
   * - trunk report
     - failed, 6,930 of 10,119 lines over 265 trunk nets (4,750 wire lines,
       2,180 via-stack lines)
   * - sign-off command
     - failed on the pending row that nothing fails under, goals open
       (latency), every other check passed

The sign-off command's figures: setup slack +0.031 ns at ss (the port path
``apb_penable`` to ``apb_pslverr``; +0.480 between registers), hold +0.088
ns at ff and +0.390 at ss, clock slew at tt 139.12 ps, IR drop 0.682%
(12.3 mV), 104.7 mW, 456,504 um2 of cells, 4,239 diode cells in the final
DEF, DRC (1,029 s), LVS, antenna, routing, gate-level simulation, coverage
(100% of lines and branches) and mutants (29 of 30, 20 of 20) passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_27b (``7c450c6``)
     - route_29 (``355f968``, ECO of ``4082cea``)
     - route_30 (``4082cea``)
   * - setup at ss, hold at ff
     - +0.065, +0.084 ns
     - +0.162, +0.085 ns
     - +0.031, +0.088 ns
   * - clk insertion and skew at ss over every sink
     - 3.439, 0.548 ns
     - 3.390, 0.623 ns (over)
     - 3.265, 0.513 ns
   * - pclk skew at ss
     - 0.181 ns
     - 0.089 ns
     - 0.200 ns
   * - clock-net transition at ss
     - 0.569 ns (over; 28 pins, 15 of them on tap 7's net)
     - 0.547 ns (over; 15 pins on tap 7's net)
     - 0.466 ns
   * - clock slew at tt (sign-off)
     - 151.43 ps (over)
     - 130.82 ps
     - 139.12 ps
   * - trunk report
     - 7,199 of 10,455
     - 6,814 of 9,927
     - 6,930 of 10,119
   * - route stage
     - 6,813 s
     - 5,424 s
     - 5,628 s
