tree_13: the last clock pins over the slew limit at global route
================================================================

The tree of route_12 (commit ``3a231e2``) left 9 register and macro clock
pins over 150 ps at tt at global-route parasitics, on three nets (clock probe
on route_12's global route stage database, ``5_1_grt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over (worst)
     - Cause
   * - ``clock_gated_26_0``
     - 4 (0.17 ns)
     - 4 registers whose box with the gate spans 174 x 111 um (285 um)
   * - ``clock_gated_0_0``
     - 4 (0.16 ns)
     - 4 registers whose box with the gate spans 124 x 161 um (285 um)
   * - ``clock_sram_2``
     - 1 (just over 0.15 ns)
     - a clkbuf_8 197 um from combiner c0's clk1 pin

Both group nets are within the tree stage's span limit of 300 um, so the
limit was lowered to 250 um, which gave 43 more groups (390 against 347).
The SRAM clock buffers became clkbuf_16. A second buffer beside the pin
would add a stage, and the tree stage adds one only beyond 250 um.

Trial A
-------

Trial A ran the tree stage and the global route stage with both changes, at
four threads, in a copy of route_12's build folder from its placement. The
probe is ``scripts/clock_probe.tcl`` with global-route parasitics on the
trial's ``5_1_grt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12 (``3a231e2``)
     - Trial A
   * - register and macro clock pins over 150 ps at tt
     - 9 (0.17 ns)
     - none
   * - ss registers (skew)
     - 3.069 to 3.612 ns (0.543)
     - 3.074 to 3.656 ns (0.582)
   * - ss, free and gated registers
     - 3.069 to 3.612, 3.214 to 3.514 ns
     - 3.074 to 3.586, 3.354 to 3.656 ns
   * - gates' tap at placement parasitics, before its stages
     - 3.064 to 3.237 ns, one stage
     - 3.103 to 3.352 ns, one stage
   * - setup and hold after repair at global route
     - -0.063 ns at ss, +0.104 ns at ff
     - -0.003 ns at ss, +0.102 ns at ff
   * - nets over the antenna ratio at global route
     - 17
     - 22

The probe's lines for trial A::

    probe tt global_route: 0 register and macro clock pins over 150 ps, worst 0.000 ns
    probe ss global_route: registers 3.074 to 3.656 ns (skew 0.582), free 3.074 to 3.586, gated 3.354 to 3.656

The slew was cured, but the gated registers became the latest of the tree.
The gates' tap took one clkbuf_4 stage, as in route_12, from a latest
register 0.115 ns later, and at global route the gated registers came
0.03 ns later than at placement parasitics (3.623 against 3.656 ns), while
the free ones came 0.065 ns earlier (3.651 against 3.586 ns). In route_12 the
same two shifts were +0.006 and -0.039 ns. The tree stage therefore aligns
the gates' tap against the other taps' latest register less 0.1 ns, which
gives trial A's tree no stage on that tap and route_12's tree its one stage.

The run with all three changes is route_13 (commit ``bab73f9``), a
``make signoff`` from a clean clone at eight threads. The trial with the
allowance alone was not run ahead of it.
