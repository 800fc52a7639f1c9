route_31: the head from an empty build
======================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``49eb7e8``
beside the locked limits, with an empty build folder and the defaults
(eight threads, ``TRUNK_PREROUTE=0``). Its flow is route_30's, whose tree
stage and global route ran at six threads on databases copied from earlier
builds. The run asked whether the committed files alone, at the pinned
thread count, give the same block.

They do. Every database that the flow writes came out equal, byte for byte,
to route_30's:

.. list-table::
   :header-rows: 1

   * - Figure
     - before: route_30 (``4082cea``, copied databases)
     - after: route_31 (``49eb7e8``, empty build)
   * - MD5 of ``1_synth.v``, ``4_place.odb``, ``4_2_cts.odb``
     - bb72975d6a94, 50c1036917af, 79674663c246
     - the same
   * - MD5 of ``5_route.odb``, ``6_final.odb``, ``6_final.v``
     - 7b874e0158d9, 194ca904d678, 893969b0fa52
     - the same
   * - setup at ss, hold at ff (sign-off)
     - +0.031, +0.088 ns
     - +0.031, +0.088 ns
   * - ``clk`` insertion, skew, transition at ss (clock check)
     - 3.265, 0.513, 0.466 ns
     - 3.265, 0.513, 0.466 ns
   * - trunk report
     - 6,930 of 10,119 lines failing
     - 6,930 of 10,119 lines failing
   * - sign-off verdict
     - SIGNOFF FAIL (stale pending row), OPEN in the second pass
     - SIGNOFF OPEN

The GDS files differ only in the stream's time stamp (byte 18). The tree
stage and global route therefore give the same result at six and at eight
threads on this machine. The sign-off command ended::

    SIGNOFF OPEN nakhodka_drm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

with the latency goal alone open. The record check was not applicable
because ``--record`` wrote the figures, and ``runs/signoff.csv`` came out
equal to route_30's, so every recorded figure is the same.
``route_31_excerpts.txt`` holds the command's line for each check, the
clock check, the opens, the trunk report and the ECO
(``scripts/run_excerpts.sh``), and ``route_31.png`` is its ``6_final.png``,
byte for byte ``route_30.png``. Lines from the flow's log::

    5_route 5996 s, exit 0, 8 threads
    eco: setup 0.032 ns, hold 0.090 ns, 0 slew or capacitance violations
    eco: 7 nets rerouted
    signoff: 13 passed, 1 failed

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (eight threads)
     - Figures
   * - synthesis, floorplan, power grid, placement, scan
     - 41 s, 1 s, 10 s, 424 s, 20 s
     - 39,223 synthesized cells, macros included
   * - tree, trunk list
     - 68 s, 1 s
     - as route_30: 17 leaf buffers moved, target 3.434 ns, 24 delay
       buffers at the taps and 4 at SRAM pins, 265 trunk nets
   * - global route
     - 291 s
     - overflow 0; setup -1.317 ns at ss before repair and +0.147 after,
       hold +0.054 ns at ff; 232 SRAM input drivers, 0 resized and 15 moved
   * - route
     - 5,996 s
     - antenna rounds on 135, 11 and 1 nets (875, 101 and 27 diodes), 15
       diodes on trunk nets
   * - ECO
     - 109 s, first attempt
     - setup +0.032 ns, hold +0.090 ns; ``u_desc_fifo/words[31]`` moved off
       a branch net, 7 nets rerouted with 43,604 held, 0 outside the log
   * - whole run, to the sign-off verdict
     - about 2 hours 39 minutes, beside a CI run and bench simulations
       of four to eight threads
     -

Checks
------

``make signoff`` ended ``signoff: 13 passed, 1 failed``, the trunk report. The project's clock check passed at
every corner with route_30's figures (``clk`` 3.265 ns insertion, 0.513 ns
skew and 0.466 ns transition at ss). The trunk report failed with route_30's
6,930 of 10,119 lines.
The sign-off command's figures are route_30's: setup slack +0.031 ns at ss
(the port path ``apb_penable`` to ``apb_pslverr``), hold +0.088 ns at ff,
clock slew at tt 139.12 ps, IR drop 0.682%, DRC (1,273 s), LVS, antenna,
routing, gate-level simulation, coverage and mutants passed. The run's
bench is ``49eb7e8``'s, from before the bench and checker changes of
``runs/lanes_1.rst``, which leave the eight-lane figures as they were.

Not run: ``--release`` (the latency goal is open), and the route stage at a
thread count other than eight.
