route_12: make signoff with the routability-driven placement (stopped in the ECO)
=================================================================================

route_12 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a
fresh clone of commit ``56220c9`` (the flow of ``3a231e2``, tree_12 trial H2)
beside the locked limits, with an empty build folder. It ran synthesis
(58 s), placement (689 s), the scan stage (22 s), the tree (63 s), the trunk
stage with the pre-route off (2 s), global route (288 s) and the route stage
(4,385 s). The ECO stage then stopped three times in its detailed route on a
pin without an access point, so the run has no final database, hand-off
views or sign-off verdict. Its routed database and extraction decided three
changes of the flow, in route_13 and route_14.

Global route and route
----------------------

Global route after repair gave -0.063 ns of setup slack at ss_100C_1v60
(-0.079 ns total) and +0.104 ns of hold at ff_n40C_1v95, with no overflow and
no net outside the trunk with a met5 guide. Two rounds of antenna repair
(2,300 and 624 diodes) left 17 nets over the ratio. The clock probe on the
stage's database gave 9 register and macro clock pins over 150 ps at tt
(``tree_13.rst``).

The detailed route ended with no violations. The antenna rounds of the route
stage found 49, 5 and 3 nets over the ratio before each round (339, 41 and 25
diodes) and left 2 after the third, both on bank 6's port-1 address on met4:

.. code-block:: text

   u_bank6/u_macro/addr1[1]  met4 side-area ratio 11087.87, required 10607.12
   u_bank6/u_macro/addr1[2]  met4 side-area ratio 10906.53, required 10607.12

Routed clock arrivals
---------------------

The ECO stage's extraction at ss_100C_1v60 (``5_route_ss_100C_1v60.spef``),
read by the clock probe, puts the registers at 3.040 to 3.509 ns::

    probe ss build/flow/5_route_ss_100C_1v60.spef: registers 3.040 to 3.509 ns (skew 0.469), free 3.040 to 3.492, gated 3.200 to 3.509

The insertion delay misses 3.5 ns by 9 ps, at a gated register. The latest register of each tap, at the tree stage's placement parasitics
(after alignment) and routed:

.. list-table::
   :header-rows: 1

   * - Tap
     - Placement parasitics (ns)
     - Routed (ns)
     - Difference (ns)
   * - gates
     - 3.508
     - 3.509
     - +0.001
   * - 8
     - 3.651
     - 3.492
     - -0.159
   * - 12
     - 3.621
     - 3.425
     - -0.196
   * - 9
     - 3.608
     - 3.371
     - -0.237
   * - 10
     - 3.532
     - 3.329
     - -0.203
   * - 2
     - 3.554
     - 3.318
     - -0.236
   * - 1
     - 3.646
     - 3.295
     - -0.351
   * - 0
     - 3.624
     - 3.285
     - -0.339
   * - 11
     - 3.636
     - 3.240
     - -0.396
   * - the other seven
     - 3.462 to 3.550
     - 3.173 to 3.272
     - -0.25 to -0.32

Placement parasitics overstate the free taps' routed arrivals by 0.16 to
0.40 ns and the gated registers' by nothing. The alignment had given the
gates' tap one clkbuf_4 stage, and tap 8, which its rounding left 0.033 ns
above the 3.618 ns target, is the latest free tap routed.

ECO
---

The extracted database had +0.287 ns of setup slack at ss, +0.085 ns of
hold and 6 slew or capacitance violations. Each attempt resized two cells
of the gain table (``_6826_`` to nor2_8 and ``place5040`` to buf_4), rerouted
their 5 nets and stopped in the detailed route::

    [ERROR DRT-1231] Pin u_soft_path/u_written_flags/written\[296\]$_DFFE_PN0P_/RESET_B does not have access point

That flop lies 900 um from both resized cells, on a net that the ECO had not
touched, so keeping new cells 5 um away from it (the stage's answer to an
earlier DRT-1231) could not help, and the third attempt stopped as the first
had. The run was stopped there. With the nets of every cell within 3 um of a
recorded cell rerouted as well (commit ``c618d96``), a fourth attempt, run
by hand at four threads in the same build folder, rerouted 52 nets and
routed in 787 s. The stages after it were not run.

Changes that follow
-------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
     - Commit, run
   * - 9 clock pins over 150 ps at tt at global route, on two gated groups
       of 285 um and one SRAM clock buffer
     - group span 250 um, SRAM clock buffers clkbuf_16
     - ``bab73f9``, route_13
   * - gated registers routed as placed, free ones 0.16 to 0.40 ns earlier
     - the gates' tap aligned 0.1 ns below the other taps' latest register
     - ``bab73f9``, route_13
   * - tap 8 left above the target by the rounding
     - taps aligned at or below the target
     - ``e033cb9``, route_14
   * - 2 nets over the antenna ratio after three rounds
     - up to five rounds in the route stage
     - ``e033cb9``, route_14
   * - DRT-1231 on an untouched net in the ECO
     - the nets beside a recorded cell rerouted
     - ``c618d96``, route_14 and route_15
