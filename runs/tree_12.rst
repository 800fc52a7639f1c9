tree_12: gain-table density and the clock leaf detours
=====================================================

route_11's tree (``57e821a``) moved the 84 clock gates to the centres of
their registers. Those centres nearly coincide, so the gates, the clkbuf_16
over each gate and 347 group clkbuf_16 all landed in the middle of the gain
table. In 50 um bins its centre reached 90 to 97% cell density after the
global route stage, against about 60% elsewhere (route_10: 2 bins over 90%).
route_11's detailed routing there ran single-threaded passes of 3 to 10
minutes, and its first antenna repair round left 12,671 violations to reroute
(route_10: 2,737).

The congestion also explains the clock slew. The trials of tree_11 probed
the tree database with the probe's own global route, before the global route
stage's repair and its 3,200 or so diodes. Probed on the global route stage's
saved database instead, as route_10's calibration was, route_11's tree has 65
register clock pins over 150 ps at tt, not 9. Every one of them is on a group
net behind a clock gate whose global route detours to three to six times its
half-perimeter in the crowded gain table. Taking the diodes off those nets
did not help (51 pins over), so the detours come from the congestion itself.

Trials
------

Each trial ran the tree stage and the global route stage at eight threads,
from route_11's scan database unless the placement changed. The probe is
``scripts/clock_probe.tcl`` with global-route parasitics on the global route
stage's saved database (``5_1_grt``), clock nets on met3 and met4.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree and placement
     - Pins over 150 ps at tt (worst)
     - ss registers (skew), gated
     - Global route stage
   * - route_10 (``368f82c``)
     - gates in their cluster, groups of 8
     - 111 (0.23 ns); routed 101
     - 3.145 to 3.724 ns (0.579)
     - setup +0.037 ns
   * - route_11 (``57e821a``)
     - gates at their registers, clkbuf_16 over the gate and for each group of 4, 25 um out
     - 65 (0.41 ns)
     - 3.034 to 3.567 ns (0.534)
     - 832 s, 44 antenna nets left
   * - A
     - as route_11 with clkbuf_8 for both
     - 64 (0.28 ns)
     - 3.137 to 3.617 ns (0.480)
     - 369 s, 25 nets left, setup +0.058 ns
   * - C
     - A with group buffers 50 um out
     - 46 (0.25 ns)
     - 2.967 to 3.536 ns (0.569)
     - 332 s, 20 nets left
   * - D
     - route_11 with group buffers 50 um out
     - 37 (0.39 ns)
     - 3.129 to 3.626 ns (0.497)
     - 1011 s, 45 nets left, setup +0.061 ns
   * - G
     - D with the gates padded by 2 sites and the clkbuf_16 by 1 while legalized
     - 35 (0.40 ns)
     - 3.157 to 3.940 ns (0.783)
     - 484 s, 38 nets left
   * - H
     - G with routability-driven global placement
     - 13 (0.20 ns)
     - 2.934 to 3.577 ns (0.643), gated 2.934 to 3.186
     - 258 s, 20 nets left, setup -0.017 ns
   * - H2 (route_12, ``3a231e2``)
     - H with the gates' tap aligned without the 0.2 ns allowance (one clkbuf_4 stage)
     - 9 (0.17 ns)
     - 3.069 to 3.612 ns (0.543), gated 3.214 to 3.514; ff 0.183
     - 359 s, 17 nets left, setup -0.063 ns, hold +0.104 ns at ff

The same probe on the tree databases, before the global route stage, gives
83 pins over for route_10, 7 for route_11 and none for H2.

Lines from the global route stage of H2:

.. code-block:: text

   [INFO GRT-0015] Inserted 2300 diodes.
   [INFO GRT-0015] Inserted 624 diodes.
   [INFO ANT-0002] Found 17 net violations.
   cts: gates' tap 3.064 to 3.237 ns, the other taps 3.278 to 3.661 ns, 1 stages

Cause and fix
-------------

Smaller buffers behind the gates (A, C) halved their area but did not move
the peak density enough, and clkbuf_8 drives the detoured nets worse. Placing
the group buffers 50 um from the gate rather than 25 um (C, D) spread them a
little. A site of padding on the gain table's cells in global placement
(``f27c150``) changed nothing, because the global placer does not read
instance padding, and that commit's run was stopped at placement.

The fix that worked is routability-driven global placement (H). It spreads
the gain table before the tree stage adds its cells. With the gated registers
no longer late at global route, the 0.2 ns allowance on the gates' tap left
them 0.4 ns early and set the skew, so the gates' tap is now aligned against
the other taps' latest register directly (H2). The global route stage also
took less than half the time.

Open
----

* The free registers' latest arrival is 3.612 ns at ss at global-route
  parasitics. On route_10, routing took about 0.1 ns off the probe's figure,
  so the insertion delay of route_12 is expected near the 3.5 ns limit. Only
  the routed run decides it.
* The padding of the gates and clkbuf_16 (G) was not trialled apart from the
  routability mode, so its own effect is not known.
* Setup slack after the global route stage's repair fell from +0.061 ns (D)
  to -0.017 ns (H) and -0.063 ns (H2) with the spread placement (before the
  repair, -1.078 ns in H2). route_10's slack rose by about 0.4 ns from global
  route to sign-off, and the ECO stage repairs on the extracted layout.
