route_13: smaller gated groups and clkbuf_16 at the SRAM clocks (stopped in the ECO)
===================================================================================

route_13 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a
fresh clone of commit ``bab73f9`` beside the locked limits, with an empty
build folder. It carries the two fixes of trial A (``tree_13.rst``) and the
gates' tap aligned 0.1 ns below the other taps. Synthesis (65 s), placement
(635 s), the scan stage, the tree (59 s), global route (283 s) and the route
stage (6,614 s, beside two other runs) finished. It was stopped in the ECO's
first attempt, because route_14 had taken over its flow, so it has no
sign-off verdict.

The tree stage gave the gates' tap no stage (gated registers 3.103 to
3.352 ns at placement parasitics, the other taps 3.285 to 3.662 ns) and
split the gated registers into 390 groups. At the global route stage's
database the clock probe found no register or macro clock pin over 150 ps
at tt, and the latest register at ss at 3.622 ns (tap 12). Setup after
repair at global route was -0.067 ns at ss and hold +0.100 ns at ff, with no
overflow and no net outside the trunk with a met5 guide.

The probe's lines on that database (the ss figures were taken by a copy of
the probe that prints the latest register's clock path)::

    probe tt global_route: 0 register and macro clock pins over 150 ps, worst 0.000 ns
    probe ff global_route: registers 1.121 to 1.383 ns (skew 0.261), free 1.173 to 1.383, gated 1.121 to 1.260

The detailed route ended clean, and three antenna rounds took the nets over
the ratio from 73 to 13, 4 and none (478, 60 and 40 diodes). The ECO stage's
first lines on the extracted database::

    eco: setup 0.256 ns, hold 0.089 ns, 36 slew or capacitance violations
    eco: 0 cells kept clear from earlier attempts
    eco: 21 nets rerouted

Routed clock arrivals
---------------------

The clock probe on the ECO's extraction at ss gives these latest registers:

.. list-table::
   :header-rows: 1

   * - Tap
     - Placement parasitics (ns)
     - Routed (ns)
   * - 8
     - 3.661
     - 3.525
   * - gates
     - 3.352
     - 3.517
   * - 12
     - 3.637
     - 3.449
   * - 9
     - 3.630
     - 3.381

So tap 8, left 0.032 ns above the target by the alignment's rounding, again
sets the insertion delay (route_14 aligns without that rounding). The gated
registers, with no stage, arrive as late as route_12's did with one. The
latest gated register, behind gate ``g_rb[5].g_symbol[2]``, at the three
stages of the flow:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Placement (ns)
     - Global route (ns)
     - Routed (ns)
   * - group buffer input (``clock_gated_7_0_buffer/A``)
     - 2.942
     - 2.979
     - 2.903
   * - group buffer output
     - 3.282
     - 3.517
     - 3.410
   * - register clock pin
     - 3.285
     - 3.599
     - 3.517

Up to the group buffer the three agree within 0.04 ns. The group's leaf net
is where placement parasitics fall short, by 0.23 ns at this register, since
its wire in the crowded gain table is far longer routed than its Steiner
estimate. The alignment judges the gated tap at placement parasitics and so
cannot see it. Aligning the gated tap at global-route parasitics, or
splitting the gates' leaf nets further, was not tried.
