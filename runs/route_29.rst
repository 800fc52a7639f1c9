route_29: the middle spine driver and the APB dummy loads
==========================================================

``make signoff TRUNK_PREROUTE=0 SIGNOFF_ARGS=--record`` at eight threads in
a clone of ``355f968`` beside the locked limits, on a copy of route_27's
build (``/var/cache`` on the same machine), so that synthesis, floorplan,
power grid, placement and scan, whose inputs had not changed, were not run
again, and the tree stage and everything after it ran on the new flow. The
tree stage changed in two ways:

- the middle spine driver ``clock_spine_1`` is a clkbuf_16 fed through a
  clkbuf_4 (``clock_spine_1_feed``) in place of a clkbuf_8;
- the tree builder's dummy loads (``clkload*``) move with their leaf buffers
  when those go to the centre of their registers.

The stage's three ECO attempts failed, so the run stopped there; the ECO
was run again on a copy of the build with five attempts (``4082cea``, see
ECO stage below), and ``make signoff TRUNK_PREROUTE=0 NUM_CORES=6
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran the rest on that database. Its
sign-off command ended::

    SIGNOFF FAIL nakhodka_drm (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, levels, faults, record

with the clocks check failing only on the pending row for clock slew at tt,
which nothing failed under any more (130.82 ps against 150), and ``make
signoff`` ended ``signoff: 11 passed, 3 failed`` (clock check, trunk report
and the sign-off command). Setup slack +0.162 ns at ss, hold +0.085 ns at
ff, IR drop 0.681%, DRC, LVS, routing and antenna clean.
``route_29_excerpts.txt`` holds the excerpts (``scripts/run_excerpts.sh``)
and ``route_29.png`` the layout. The first clock check figures below are
from the route stage's database; the final database's clock check gave
``clk`` skew 0.623 ns and transition 0.547 ns at ss (both over), 0.314 and
0.350 ns at tt, and ``pclk`` skew 0.089 ns at ss after the ECO's register
move and with the dummy loads beside their leaf buffers (eco_27b 0.181).
The trunk report failed 6,814 of 9,927 lines over 260 trunk nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - tree, trunk list
     - 58 s, 1 s
     - 17 leaf buffers moved to their registers' centre, 14 dummy loads
       beside them; 25 delay buffers; registers at 3.104 to 3.549 ns at ss
       (placement estimate); 260 trunk nets
   * - global route
     - 220 s
     - overflow 0; setup -1.274 ns at ss before repair and +0.036 after,
       hold +0.072 ns at ff; 232 SRAM input drivers, 0 resized and 14 moved
   * - route
     - 5,424 s
     - antenna rounds on 145, 15 and 1 nets (844, 150 and 47 diodes), 16
       diodes on trunk nets
   * - ECO
     - five attempts of about 150 to 200 s each, all failed
     - setup +0.162 ns, hold +0.087 ns at ff on the routed database, 8
       slew or capacitance violations; see below

Clock check on the route stage's database
-----------------------------------------

``checks/clock_tree.tcl`` with ``CHECK_DB=build/flow/5_route.odb`` and the
route stage's SPEF::

    clk ss_100C_1v60 insertion 3.390 ns limit 3.5, latest at register u_symbol_path/u_gain_table/g_rb[4].g_symbol[6].u_entry/value[3]$_DFF_P_/CLK ok
    clk ss_100C_1v60 skew 0.624 ns limit 0.6, latest minus earliest at macro u_soft_path/u_soft_buffer/u_bank3/u_macro/clk0 fail
    clk ss_100C_1v60 transition 0.547 ns limit 0.5, worst of 8403 network pins at clock_sram_7_buffer/A, 15 over fail
    pclk ss_100C_1v60 skew 0.545 ns limit 0.6, latest minus earliest at register u_desc_fifo/words[31]$_DFFE_PP_/CLK ok
    clk ff_n40C_1v95 skew 0.203 ns limit 0.6 ... ok
    clk ff_n40C_1v95 transition 0.262 ns limit 0.5 ... 0 over ok

The middle spine net is no longer over: its driver's output reads 0.316 ns
at ss (0.567 ns in eco_27b). The 15 pins still over are all on
``clknet_1_1__leaf_clock_tap_7``, a net of tap 7's tree with 13 leaf buffers
that also feeds ``clock_sram_7_buffer``, the clk0 buffer of bank 6 at the
channel's outer end 700 um to the north. The same net read 0.549 ns in
eco_27b, where the 28 pins over were counted as the spine's: the pending row
of eco_27b named the spine net alone, and that was wrong for 15 of them.
clk's skew at ss rose to 0.624 ns (eco_27b 0.548), with bank 3's clk0
(2.766 ns) 0.08 ns before the earliest register (2.845 ns). The pclk skew
before the ECO's register move was 0.545 ns.

ECO stage
---------

The ECO moved ``u_desc_fifo/words[31]`` off a branch net of the APB tree
and, for ``u_symbol_path/u_gain_table/_0665_`` (a nor2_8 to five pins, still
over the slew limit after the repair), put a buf_8 at its driver in the
gain table. The held detailed route then left 4, 2 and 4 violations in
the stage's three attempts, each against the next held net beside the
rerouted nets (``net7285``, ``net7266``, ``net7286``), and the run stopped.
Two other ways of recording a violation were tried on copies of the same
build, each from the route stage's database:

- eco_29a, releasing also the nets of every cell within 3 um of a
  violation (``579f2de``): 4, 4, 16 and 28 violations in four attempts, stopped by
  hand;
- eco_29b, keeping new cells 5 um from the changed cell nearest a
  violation (not committed): 4 and 8 violations, and the third attempt
  stopped on RSZ-3003, since the kept cell was the nor2_8 driving
  ``_0665_``, held dont_touch, after which the slew buffer could not be
  inserted.

The tool's lines of the three failed forms, in order of attempts::

    Error: eco.tcl, 424 eco: detailed route left 4 violations      (stage, 355f968)
    Error: eco.tcl, 424 eco: detailed route left 2 violations
    Error: eco.tcl, 424 eco: detailed route left 4 violations
    Error: eco.tcl, 442 eco: detailed route left 4 violations      (eco_29a, 579f2de)
    Error: eco.tcl, 442 eco: detailed route left 4 violations
    Error: eco.tcl, 442 eco: detailed route left 16 violations
    Error: eco.tcl, 442 eco: detailed route left 28 violations
    Error: eco.tcl, 453 eco: detailed route left 4 violations      (eco_29b)
    Error: eco.tcl, 453 eco: detailed route left 8 violations
    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net u_symbol_path/u_gain_table/_0665_

Both were taken back. With the held nets alone and five attempts
(``4082cea``) the fourth attempt routed clean::

    eco: 0 faults in the rerouted nets' area, 0 above li1 on a rerouted net
    nets before 43633, new 1, unchanged 43618, changed as logged 16, changed outside the logged nets 0
    trunk nets 260, changed 0

That ECO ran in a clone of ``4082cea`` with the tree stage of ``355f968``,
and the rest of ``make signoff`` ran on its database (figures at the top).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_27b (``7c450c6``)
     - route_29
   * - setup at ss, hold at ff
     - +0.065, +0.084 ns
     - +0.162, +0.085 ns
   * - clk insertion and skew at ss over every sink
     - 3.439, 0.548 ns
     - 3.390, 0.623 ns (over)
   * - clk transition at ss
     - 0.569 ns (over), driver of ``clock_spine_1`` at 0.567 ns
     - 0.547 ns (over, tap 7's net), driver of ``clock_spine_1`` at 0.316 ns
   * - pclk skew at ss
     - 0.181 ns
     - 0.089 ns
   * - clock slew at tt (sign-off)
     - 151.43 ps (over)
     - 130.82 ps
   * - trunk report
     - 7,199 of 10,455
     - 6,814 of 9,927
   * - route stage
     - 6,813 s
     - 5,424 s
   * - ECO attempts to a clean route
     - 2
     - 4 (of five; the stage's three failed)
