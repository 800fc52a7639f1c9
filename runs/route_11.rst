route_11: make signoff with the gates at their registers (not finished)
=======================================================================

route_11 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads beside
the locked limits, with the tree stage of ``tree_11.rst``: each clock gate at
the centre of its registers, a clkbuf_16 over it feeding one clkbuf_16 for
each group of at most 4 registers, clock nets on met3 and met4, and the
gates' tap aligned with a 0.2 ns allowance. It did not reach its verdict
before it was stopped, so it has no sign-off figures. What it reached is
below.

The first attempt, in a fresh clone of ``75518ed`` with an empty build
folder, built synthesis, placement, the scan stage, the tree and the trunk
stage, and stopped in the global route stage's antenna repair, whose
reroutes took 19 minutes and more from the third round on (``tree_11.rst``).
The second, in a fresh clone of ``57e821a`` (two rounds of antenna repair at
global route), started from a copy of the first attempt's build folder up to
the trunk stage, whose inputs are the same in both commits, so that only
global route and the stages after it ran.

Tree and global route
---------------------

The tree stage moved the 84 gates, split their registers into 347 groups and
gave the gates' tap no delay stage (gated registers 3.045 to 3.290 ns at ss at
placement parasitics, the other taps 3.324 to 3.673 ns). It inserted 379 hold
buffers (362 in route_10). The clock probe on the tree at global-route
parasitics, before routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10 (``368f82c``), global route
     - route_11 tree, global route
     - route_10, routed
   * - register and macro clock pins over 150 ps at tt
     - 105 (0.23 ns)
     - 9 (0.19 ns)
     - 101 (0.21 ns)
   * - ss registers (skew)
     - 3.145 to 3.724 ns (0.579)
     - 3.014 to 3.538 ns (0.524)
     - 3.046 to 3.642 ns (0.596)
   * - ff registers (skew)
     - not probed
     - 1.132 to 1.342 ns (0.210)
     - skew 0.185 ns (clock check)

Global route after repair, from the stage's own report:

.. code-block:: text

   corner ss_100C_1v60
   setup wns 0.064 tns 0.000
   hold wns 0.370 tns 0.000
   corner ff_n40C_1v95
   setup wns 3.481 tns 0.000
   hold wns 0.098 tns 0.000

route_10 had +0.037 and +0.100 ns at the same point. Two rounds of antenna
repair (2,523 and 944 diodes) left 44 nets over the ratio at global route,
against 3 after route_10's five rounds.

Route
-----

The first detailed route ended clean (31,046 violations in its first pass,
none after the last). The antenna check then found 79 nets over the ratio,
against 37 in route_10, and the first repair round inserted 425 diodes. The
detailed route after it started from 12,671 violations and had 1,062 left
after eight passes when it was stopped, at about 7 minutes a pass. The
reroute is large because the global route stage now runs two rounds of
antenna repair instead of five.

The run was stopped by hand at landing. Its global route database
(``5_1_grt.odb``) is saved, so ``make signoff SIGNOFF_ARGS=--record`` in the
same clone and build folder starts again at the route stage. That would not
be a release run, which must begin with an empty build folder.

Not run: the rest of the route stage, the ECO, extraction, the hand-off
views, every project check and the sign-off command. The tree's clock slew,
skew and insertion delay have figures only at global-route parasitics, which
read about 0.1 ns pessimistic at ss on route_10.
