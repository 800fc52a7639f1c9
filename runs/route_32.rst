route_32: the route stage after the trunk stage, trunk held
============================================================

A trial of ``18a1af9``, whose route stage holds a pre-routed trunk as
special wiring through its detailed routes. route_28 had stopped at the
first detailed route on the trunk's met5 guides::

    [ERROR DRT-0155] Guide in net pclk uses layer met5 (12) that is outside the allowed routing range [met1 (4), met4 (10)] with via access on [li1 (2)].

``make route TRUNK_PREROUTE=1`` ran in a fresh clone of ``18a1af9`` beside
the locked limits on a copy of route_31's build, so that synthesis,
floorplan, power grid, placement and scan were not run again. The tree stage
ran again, because its stamp holds ``TRUNK_PREROUTE``. The run was stopped by
hand in the route stage's first detailed route, to leave time to land the
session's work. It has no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - tree, trunk list
     - 74 s, 2 s (eight threads)
     - 263 trunk nets, 979 cells locked
   * - trunk stage
     - 318 s, 323 s and 278 s for its three rounds (four threads)
     - 263 nets wired, every round clean; 10 and 1 diodes; trunk report
       4,914 of 8,895 lines failing (wires 3,110, stacks 1,804); on the
       trunk's own extraction ``clk`` 3.151 ns insertion and 0.599 ns skew
       at ss, ``pclk`` 2.020 and 0.535 ns
   * - global route
     - 4,114 s (eight threads)
     - overflow 59 in the first route and 704 after the antenna repair
       (route_28: 61 and 752); setup -6.291 ns at ss before repair and
       +0.261 after (1,040 buffers in 447 nets, 2,949 cells resized), hold
       +0.049 ns at ff (route_28: -0.249); 227 SRAM input drivers, 0 resized
       and 20 moved
   * - route
     - stopped after about 35 minutes, in the twelfth
       iteration (eight threads)
     - no DRT-0155; 263 trunk nets held (10,241 shapes), 3,787 keep-outs
       on the trunk's met4 and met5 shapes

The route stage's log reads::

    trunk: 3787 keep-outs on met4 and met5 trunk shapes
    eco: 263 nets held as special wiring (10241 shapes), 44062 nets left to the router
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 33709.

The route stage now reads the design and routes. Its first detailed route
against route_31's, which has no pre-routed trunk:

.. list-table::
   :header-rows: 1

   * - Iteration
     - route_31
     - route_32
   * - 0
     - 26,391
     - 33,709
   * - 1
     - 12,333
     - 20,023
   * - 2
     - 11,351
     - 18,294
   * - 3
     - 2,237
     - 6,843
   * - 4
     - 618
     - 3,570
   * - 5
     - 180
     - 2,348
   * - 6
     - 64
     - 1,997
   * - 7
     - 45
     - 1,665
   * - 8
     - 44
     - 1,496
   * - 9
     - 44
     - 1,318
   * - 10
     - 22
     - 909

route_32 starts a third higher and falls more slowly. The violations were
not read by place; the overflow that the global route left around the fixed
trunk (704) is the likely cause, not a shown one. Whether it reaches zero, and what the antenna rounds, the ECO and
the sign-off command then give, was not seen.

Not run: the rest of the route stage, the ECO, the project's checks and the
sign-off command with the trunk stage. The skew on the trunk's extraction
(0.599 ns against 0.6) leaves 1 ps, and ``pclk`` skew (0.535 ns, against
0.200 in route_31) is set by ``u_desc_fifo/words[31]``, which the ECO moves
off a branch net in the default flow.
