tree_18: the APB clock's leaf buffers, away from their registers
=================================================================

route_16's routed database (``5_route``, the tree of ``c618d96``) was read by
the clock probe at tt with the route stage's own ss extraction
(``5_route_ss_100C_1v60.spef``; there is no tt extraction at that stage)::

    probe ss build/flow/5_route_ss_100C_1v60.spef: registers 2.990 to 3.377 ns (skew 0.386), free 2.998 to 3.377, gated 2.990 to 3.321
    probe tt build/flow/5_route_ss_100C_1v60.spef: 18 register and macro clock pins over 150 ps, worst 0.150 ns

All 18 pins are APB registers on one leaf net, ``clknet_leaf_0_pclk``, at up
to 153.8 ps (the probe rounds to the nanosecond's third place). Its leaf
buffer stood at (1325, 67) um, at the south end of the macro channel at x
1283 to 1357 um, 168 um from the centre of its 21 registers at y 214 to
271 um. Of the APB clock's 22 leaf buffers, 14 stood 61 to 251 um from the
centre of their registers, each at one end of that channel (y 65 to 69 or
507 to 526 um); no leaf buffer of ``clk`` stood more than 40 um from its
registers' centre. The tree builder (run with ``-obstruction_aware``) left
them there, and the detailed placement did not move them.

The leaf buffers' input slew comes from the APB clock's two inner nets,
each driven by a clkbuf_16 to 10 and 13 leaf buffers spread over about
500 x 500 um (0.21 and 0.37 ns at tt on the routed database).

Trials
------

Each trial ran the tree stage, the trunk stage and the global route stage
in a copy of route_16's build folder from its scan stage, at four threads;
the figures are the clock probe's (global-route parasitics) and the pins'
slews on the APB clock's nets at tt.

* **A**: each leaf buffer more than 50 um from the centre of its registers
  moves there before the stage's detailed placement (14 moved, all on the
  APB clock); the tree builder's other output was unchanged
  (``cts:`` lines identical but the new one).
* **B**: A, and the APB clock's two inner buffers moved to the centres of
  their loads as well.

.. list-table::
   :header-rows: 1

   * - Figure at global route, tt
     - route_16 (``c618d96``)
     - Trial A
     - Trial B
   * - worst APB register clock pin
     - 0.1487 ns (``clknet_leaf_0_pclk``)
     - 0.1371 ns (``clknet_leaf_2_pclk``)
     - 0.1389 ns (``clknet_leaf_4_pclk``)
   * - inner nets' slew at the leaf buffers
     - 0.204 and 0.354 ns
     - 0.255 and 0.380 ns
     - 0.249 and 0.384 ns
   * - register and macro clock pins over 150 ps
     - 1 (0.180 ns, ``clock_gated_7_0``)
     - none
     - none
   * - ss registers (skew)
     - 3.080 to 3.494 ns (0.414), route_14's identical database
     - 2.982 to 3.492 ns (0.510)
     - 2.975 to 3.503 ns (0.528)
   * - setup at ss, hold at ff, after repair
     - +0.027, +0.100 ns
     - +0.020, +0.100 ns
     - +0.021, +0.098 ns
   * - nets outside the trunk with a met5 guide
     - 0
     - 0
     - 0

On route_16's routed database the worst APB pin was 5 ps above its
global-route figure (0.1538 against 0.1487 ns), nearly all of it on the
leaf net behind the buffer. With the buffer at its registers that net is
short, so trial A's worst pin should stay near 0.14 ns routed; that has
not been measured yet. B gained nothing, since the inner nets must reach
the same places wherever their buffers stand, and was not kept. The inner
nets' slew (0.25 to 0.38 ns, within the 0.5 ns clock limit) is what is left
of the APB pins' slew; a deeper APB tree would lower it and was not tried.

A was committed as ``e05ae42`` and is the tree of route_18.

route_17 (``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``f83e8fe`` beside the locked limits, eight threads) had been started at the
beginning of the session; its global route database was bit for bit
route_15's, so its tree was route_16's. It was stopped by hand in its route
stage once the figures above were read, and route_18 took its threads.
Its global route stage printed route_15's figures::

    global route: 0 nets outside the trunk with a met5 guide (0 signal, 0 clock)
    setup wns 0.027 tns 0.000
    hold wns 0.100 tns 0.000
