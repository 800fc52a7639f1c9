route_24: SIGNOFF PASS from a clean checkout
============================================

route_24 is ``make signoff SIGNOFF_ARGS=--record`` at the flow's eight
threads in a fresh clone of ``52bbf02`` beside the locked limits, with an
empty build folder. Its flow inputs are those of ``f74d843``: the fast
corner timed from Liberty copies scaled by the fast role's derates
(``runs/derates_23.rst``), after the fixes of ``2d6ba97``, ``6a8a110``,
``25a554a`` and ``af24330``. Its ``signoff/pending`` holds only the trunk
report's row. The sign-off command ended::

    SIGNOFF PASS nakhodka_drm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended ``signoff: 13 passed, 1 failed``: of the
project's own checks, the trunk report failed and every other passed.
``route_24_excerpts.txt`` holds the command's line for each check, the
clock check, the opens, the signal layers, the trunk report and the ECO
(``scripts/run_excerpts.sh``); ``route_24.png`` is its ``6_final.png``;
``signoff.csv`` holds its recorded figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - synthesis, floorplan, power grid, placement
     - 42 s, 2 s, 9 s, 478 s
     -
   * - scan, tree, trunk
     - 26 s, 65 s, 2 s
     - 157 hold buffers (route_22: 496); setup +0.225 ns at ss, hold
       +0.120 ns at ff after the tree stage's repair; the trunk's 257 nets
       and 972 cells locked, pre-route off
   * - global route
     - 236 s
     - 0 nets outside the trunk with a met5 guide; 408 buffers in 340
       nets by the design repair, 38 hold buffers; setup +0.069 ns at ss,
       hold +0.095 ns at ff; 133 nets over the antenna ratio at the end
       (route_23's figures, line for line)
   * - route
     - 4,661 s
     - antenna rounds on 124, 8 and 2 nets (843, 63 and 26 diodes), none
       after the third; 330,055 fillers
   * - ECO
     - 34 s
     - nothing to repair, so no cell and no wire changed and no opens
       round ran::

           eco: setup 0.354 ns, hold 0.076 ns, 0 slew or capacitance violations
           6_eco_opens_1.txt: nets 43492, judged 43492, opens 0, not judged (no resistors, two or more pins) 0

The final database has 4,094 antenna diodes (``sky130_fd_sc_hd__diode_2``
in ``6_final.def``), placed by the global route stage's and the route
stage's repairs on the nets into the SRAM inputs, whose views carry
0.06 um2 of gate area each, and on the long spine nets; none is over the
ratio at sign-off.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views
     - passed: pin check 229 ports, 0 faults; port timing 32 figures a
       corner, 0 faults, 10 minimum clock-to-output figures not judged
   * - four-state check, checkers
     - passed (705 samples; 12 bench runs)
   * - floorplan check, placed and final database
     - passed; on the final database every SRAM input within its distance
       (route_21 missed ``din0[30]`` at 331 um)
   * - clock check
     - passed: insertion delay 3.450 ns at ss against 3.5, skew 0.475 ns
       against 0.6; 1.819 and 0.239 ns at tt; 1.197 and 0.152 ns at ff;
       SRAM clock pins 2.924 to 3.547 ns at ss (reported, not judged)
   * - opens in the extracted networks
     - passed: 43,492 nets judged at each corner, none open
   * - signal layers
     - passed: no net outside the trunk above met4
   * - trunk report
     - failed::

           trunk nets 257, wires and vias 11006, via stacks 4536, failing 7433, report build/checks/trunk_report.txt

       by reason: 3,337 wire segments ``fail(layer,width,spacing)``,
       1,650 ``fail(layer,width)``, 1,351 via stacks ``fail(met3_area)``
       and 1,095 ``fail(met3_area,met4_width)``; the trunk is routed with
       the other nets on met1 to met4, since the pre-route is off
   * - scan shift, self-tests
     - passed

The sign-off command's figures: setup slack +0.349 ns at ss
(``eq_valid`` to a window-control register's enable), hold +0.075 ns at ff
and +0.336 at ss; clock slew at tt 136 ps against 150, none of 6,575 pins
over; no pin over the 1.0 ns slew limit at any corner (worst an SRAM's
``addr1[2]`` at 0.639 ns at ss); antenna clean; 454,586 um2 of cells;
104.0 mW; IR drop 0.677% (12.2 mV) on ``VPWR`` and 0.667% on ``VGND``;
DRC, LVS (417,059 instances, 48,241 nets), the routing check, gate-level
simulation, coverage (100% of 1,010 lines and 379 branches) and mutants
(29 of 30, 20 of 20) passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_21 (``cdb1919``)
     - route_24 (``52bbf02``)
   * - sign-off
     - SIGNOFF OPEN on electrical
     - SIGNOFF PASS
   * - pins over 1.0 ns at ss
     - 8 (``_0904_`` 1.28 ns, ``pclk`` port net 1.07 ns)
     - none (worst 0.639 ns)
   * - floorplan check, final database
     - failed (``din0[30]``, 331 um)
     - passed
   * - hold buffers at the tree stage
     - 497
     - 157
   * - setup at ss, hold at ff (sign-off)
     - +0.378, +0.108 ns
     - +0.349, +0.075 ns
   * - clock slew at tt, worst pin
     - 134.69 ps
     - 136 ps
   * - insertion delay, skew at ss (project's check)
     - 3.488, 0.573 ns
     - 3.450, 0.475 ns
   * - SRAM clock pins at ss
     - 2.897 to 3.500 ns
     - 2.924 to 3.547 ns
   * - route stage, antenna rounds
     - 3,440 s; 134, 8 nets
     - 4,661 s; 124, 8, 2 nets
   * - ECO
     - 3 cells, 6 nets rerouted, three opens rounds
     - nothing changed, no opens round
   * - trunk report, failing lines
     - 7,177 over 257 nets
     - 7,433 over 257 nets
   * - cell area
     - 458,313 um2
     - 454,586 um2

Release bars
------------

In the same clone, ``signoff run signoff/nakhodka_drm.toml -j 8 --release``
on route_24's build, with the ``runs/signoff.csv`` that route_24 had just
recorded, ended::

    SIGNOFF PASS nakhodka_drm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release of 1.0 is judged by a release run of its own from an empty
build folder (``runs/release_1.rst``).
