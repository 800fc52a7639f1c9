route_28: the trunk stage on, first run past the global route stage
====================================================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` in a fresh clone of
``604bd45`` beside the locked limits, with an empty build folder, run beside
route_27 on the same machine. It was stopped once in its trunk stage, where
the new transition part of the clock check stopped on a null net
(STA-2204), and started again on ``c95706c``, whose only change for the
flow is that check's mend. The run reached the route stage and stopped
there. It has no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan, power grid, placement, scan, tree
     - 50 s, 2 s, 9 s, 443 s, 19 s, 65 s (six threads)
     -
   * - trunk stage
     - 362 s, 439 s and 434 s for its three rounds (four threads)
     - 264 trunk nets, every round clean, 10 diodes (8 and 2), no trunk
       input over the antenna ratio; trunk report 4,905 of 8,969 lines
       failing (wires 3,088, stacks 1,817); every sink within the clock
       limits on the trunk's own extraction: ``clk`` 3.194 and 0.567 ns at
       ss, ``pclk`` 2.049 and 0.560 ns
   * - global route
     - 3,914 s
     - overflow 61 in the first route and 752 in the route after the
       antenna repair (route_26: 35 and 108); no met5 guide outside the
       trunk
   * - route
     - 114 s, failed
     - DRT-0155 on ``pclk``

The global route stage passed its placement check this time. The repair
started from -6.086 ns of setup at ss (route_26: -2.791), inserted 1,097
buffers in 446 nets and resized 2,950 cells, and ended at +0.168 ns of setup
at ss but -0.249 ns of hold at ff (58 endpoints in the gain table before the
hold repair, which left them). The new line of the stage::

    global route: 231 SRAM input drivers, 0 resized and 24 moved by the repair

No driver was resized, so this run neither shows nor rules out the cause
given for route_26's placement check failure. Releasing the drivers to the
detailed placement let it move 24 of them.

The route stage stopped at its first detailed route::

    [ERROR DRT-0155] Guide in net pclk uses layer met5 (12) that is outside the allowed routing range [met1 (4), met4 (10)] with via access on [li1 (2)].

The route stage holds signal and clock nets to met1 to met4, and the trunk's
wiring and guides from the trunk stage are on met5. The route stage has
never run with the trunk stage before this run, so this is its first
failure with it. The run was stopped there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_26 (``2d85da1``)
     - route_28 (``c95706c``)
   * - trunk stage
     - clean, 16 diodes, 4,477 of 8,115 report lines failing
     - clean, 10 diodes, 4,905 of 8,969 report lines failing
   * - global route overflow, first and second route
     - 35, 108
     - 61, 752
   * - setup at ss before and after repair
     - -2.791, +0.157 ns
     - -6.086, +0.168 ns
   * - hold at ff after repair
     - +0.057 ns
     - -0.249 ns
   * - end of the global route stage
     - placement check failed (DPL-0033)
     - passed
   * - route stage
     - not reached
     - DRT-0155 on the trunk's met5 guides

Not run: the route, ECO and sign-off stages with the trunk stage.
