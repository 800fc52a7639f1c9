route_26: the first full run with the trunk stage
=================================================

``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone of
``2d85da1`` beside the locked limits, with an empty build folder. The clone
took ``a810dce`` and ``2ccec8a`` (global route stage only) before its global
route stage began. The run stopped in its global route stage and has no
sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan, power grid, placement
     - 74 s, 3 s, 22 s, 912 s (eight threads)
     -
   * - scan, tree, trunk list
     - 30 s, 104 s, 3 s
     - 257 trunk nets, 973 cells locked
   * - trunk stage
     - 527 s, 538 s and 644 s for its three rounds (four threads)
     - strap cut (40 pieces, 353 vias), trunk-only global route overflow
       147 (27, 120), every round clean, 16 diodes, no trunk input over the
       antenna ratio; every sink within the clock limits on the trunk's own
       extraction (3.178 ns and 0.569 ns at ss); trunk report 4,477 of
       8,115 lines failing (wires 2,951, stacks 1,526), as trunk_26
   * - global route
     - 5,202 s, failed
     - see below

The trunk stage reproduced trunk_26's reach-80 trial with the strap cut
figure for figure.

Global route stage
------------------

With the fixed trunk and its keep-outs, the first global route left 35 gcells
of overflow among the gain table's clock gates (route_25: none), and the
global route after the antenna repair 108. The antenna repair, with the
trunk held as special wiring, found 952 and 202 violations and inserted
2,878 and 932 diodes (route_25: 2,472 and 629). No net outside the trunk had
a met5 guide. Before repair the stage read a setup slack of -2.791 ns at ss
(route_25: -0.807), from data nets that the congested route sent round
detours of up to 0.46 pF, and a hold slack of -0.223 ns at ff. After repair::

    corner ss_100C_1v60
    setup wns 0.157 tns 0.000
    hold wns 0.362 tns 0.000
    corner ff_n40C_1v95
    setup wns 3.550 tns 0.000
    hold wns 0.057 tns 0.000

The stage then stopped on the placement check::

     sram_input_140_buffer
     sram_input_163_buffer
     sram_input_274_buffer
    [ERROR DPL-0033] detailed placement checks failed.

The stage took 5,202 s against route_25's 535 s, most of it in the maze
router's overflow passes over the trunk's congestion. The sign-off script's
next step started the stage again, and that rerun was stopped by hand, so its
log holds only the restart and the first stage's detail of the placement
fault was not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_25 (``a44ebe6``, trunk left to the routers)
     - route_26 (``2d85da1``, trunk stage)
   * - trunk wire on met4 and met5 at the double rule
     - none on met5
     - 35.2 mm and 15.4 mm
   * - trunk report, failing lines
     - 7,119 (earlier form) on the final database
     - 4,477 of 8,115 on the trunk stage's database
   * - diodes on trunk nets
     - taken off by the global route stage's repair
     - 16, locked
   * - overflow, first and second global route
     - 0 and 0
     - 35 and 108
   * - setup at ss before and after the global route repair
     - -0.807 and -0.014 ns
     - -2.791 and +0.157 ns
   * - hold at ff after the global route repair
     - +0.086 ns
     - +0.057 ns
   * - global route stage
     - 535 s, passed
     - 5,202 s, failed (DPL-0033)
   * - stage reached
     - sign-off, SIGNOFF PASS
     - global route

The layout picture of route_26 (``runs/route_26_trunk.png``) is of the trunk
stage's database, the last one the run saved, with the trunk, the power grid
and the strap cut. No routed database exists, so the README keeps
release_2's picture.

Outcome
-------

The global route judgement set for the trunk stage is not met: the route has
overflow and the stage fails its placement check. The cause of the
congestion is the trunk's lower-layer wiring and keep-outs in the gain table,
where the pins jog on met1 to met3 (trunk_26_pins), and the cause of the
placement fault was not found. No route, ECO, sign-off or IR drop figure
exists for the trunk stage, so release 1.2 was not made.
