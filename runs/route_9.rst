route_9: make signoff with the aligned clock taps
=================================================

route_9 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh
clone of commit ``cd5c276`` beside the locked limits, with an empty build
folder. It is the first complete run since route_5, and the first with the
clock taps of route_8, the renamed diodes and three rounds of antenna repair.
Every stage ran to the end (synthesis 62 s, placement 461 s, tree 76 s,
global route 203 s, route 2,863 s, ECO 46 s), and so did the hand-off views,
every project check and the sign-off command::

    FAIL  grid         6 of 7 items passed, 189 s
            fail pins: 2032 supply pins are on no net of their kind (global_connect
            ties cells that were added late): clock_root_buffer/VGND, ...
    FAIL  clocks       14 of 16 items passed, 393 s
            fail slew/func/tt_025C_1v80: 241.49 ps (at most 150),
            u_symbol_path/u_gain_table/g_rb[4].g_symbol[0].u_entry/value[5]$_DFF_P_/CLK;
            1130 of 6575 pins over
    ERROR ir           0 of 1 items passed, 407 s
            error run: the current of clock_root_buffer, clock_spine_0_buffer,
            clock_spine_1_buffer and 505 more cannot be counted, since their
            supply pins are on no supply net
    SIGNOFF FAIL nakhodka_drm (not signed off): 26 passed; failed: grid, ir, clocks

Structure, crossings and antenna, which failed or stood open in route_5,
passed. The lockup latch follows the second stage of the flush synchronizer,
and the route stage's three rounds of repair left no antenna violation
(44, 5, 2 and 0 nets after each detailed route, 238 diodes on top of the
global route stage's).

Supply pins
-----------

The 508 cells without supplies are the clock tree's cells (leaf, gate, delay,
SRAM clock and pclk buffers and the tree builder's dummy loads among them),
one ODB-0383 warning each in the route stage's log. The trunk stage makes
every cell of the tree dont_touch, and the route stage's ``global_connect``
after fill passes over dont_touch cells. The hand-off netlist with supply pins
lacks the same pins. route_5 had no trunk stage, so its grid check passed. The
tree stage now ties the supplies of its cells before it saves its database.
The IR error has the same cause.

Clock slew at tt
----------------

Each clock gate's clkbuf_16 drove the gate's 16 registers alone (route_7's
change against route_4's hold buffers, not run through sign-off before). The
registers lie 357 um apart on average, so the leaf net carried 0.19 pF of
wire and 0.22 pF in all, and the clkbuf_16's own output transition at that
load is 0.234 ns at tt in the kit's table. The driver itself gave the slew,
not the wire. The tree stage now splits each gate's registers into groups of
at most 8 within 300 um, each driven by a clkbuf_16 beside the gate. Group
buffers at the groups' centres were tried first and left the gate driving
the wire to them (gated registers up to 4.35 ns at ss at placement
parasitics). A probe at tt with placement parasitics counts 839 register
clock pins over 150 ps on route_9's tree and 1 on the new one (a macro clock
pin, 0.232 ns), at the cost of 362 hold buffers at the tree stage against
154.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_5 (``0c3f82e``)
     - route_9 (``cd5c276``)
   * - verdict
     - FAIL: structure, crossings, clocks (stale row); antenna open
     - FAIL: grid, ir, clocks
   * - setup / hold slack, sign-off timing
     - +0.281 / +0.129 ns
     - +0.188 / +0.127 ns
   * - skew at ss / tt / ff (``checks/clock_tree.tcl``)
     - 0.740 / 0.406 / 0.271 ns
     - 0.394 / 0.198 / 0.133 ns
   * - insertion delay at ss
     - 3.421 ns
     - 3.441 ns
   * - clock slew at tt, register pins over 150 ps
     - 0
     - 1,130 (worst 241.49 ps)
   * - antenna nets
     - 4
     - 0
   * - diodes in the final database
     - not counted
     - 3,643
   * - hold buffers at the tree stage
     - 577 (route_4)
     - 154
   * - trunk nets, failing lines of the trunk report
     - 33, 851 of 915 segments
     - 178, 2,589 (2,135 wire segments on met1 to met3, 454 of 1,814 via stacks)
   * - nets outside the trunk with met5 wire
     - 0
     - 0
   * - opens in the extracted networks
     - 0
     - 0
   * - hand-off pin check, port timing against flat timing
     - 0 faults (after the check's fix), within 0.035 ns
     - 229 ports, 0 faults; 32 figures a corner within 0.035 ns (ss), 0.011 ns (tt, ff)
   * - power on the workload at tt
     - 104.0 mW
     - 103.9 mW
   * - static IR drop
     - 0.68% / 0.67%
     - not measured (error above)

DRC and LVS passed, with the SRAMs as black boxes. The ECO stage found nothing
to repair and left the database as the route stage wrote it, so whether its
detailed route leaves untouched nets alone is still not tested. The project's
checks all passed except the trunk report (listed in signoff/pending). The
run's figures are in ``runs/route_9_excerpts.txt``. route_9's
``runs/signoff.csv`` was not kept, since route_10 recorded the same file after
the fixes above.
