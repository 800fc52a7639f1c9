route_8: the antenna repair fault and the clock taps
====================================================

route_8 is a set of trials on route_7's databases and one flow run from the
tree stage to detailed route. It found the cause of route_7's segmentation
fault and moved the clock skew at ss from about 1.0 ns to 0.37 ns at placement
parasitics. The flow run used a clone of ``21b02f3`` with route_7's build
folder copied in, so synthesis, floorplan, placement and scan were kept by
their content stamps, and the route stage of ``a4de56f``.

Antenna repair fault
--------------------

The route stage was run by hand at eight threads on route_7's global-route
database, with the database saved after the first detailed route and the
repair's debug output on::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 97 antenna violations.
    [DEBUG GRT-repair_antennas] antenna pclk insert 1 diodes
    [DEBUG GRT-repair_antennas] antenna llr_data\[44\] insert 1 diodes
    Signal 11 received

Rerun from the saved database at one thread, and again with a ratio margin of
0 (43 violations instead of 97), it stopped the same way, each time at the
second diode. The repair of this OpenROAD build names its diodes from the
first free ``ANTENNA_<n>`` upwards. route_7's global route stage takes the
diodes off the trunk nets after its repair (3 diodes), which left 3,309 diodes
named from ``ANTENNA_1`` to ``ANTENNA_3312`` with three gaps. The first new
diode took a gap and the second met a taken name, so the instance was never
made and the diode placement read it. route_5 took no diodes off (3,201
diodes, ``ANTENNA_1`` to ``ANTENNA_3201``, no gap), which is why its repair
ran.

The route stage now renames the global route stage's diodes before the
first detailed route. Renaming them after it was tried first and stopped the
second detailed route (``DRT-0297 inst ANTENNA_16 not found in db``), since
the router keeps its own copy of the design. Two repairs in one session on
the saved database inserted 147 and 33 diodes under distinct names, so the
numbering runs on from round to round. The stage repairs and routes again up
to three times while violations remain. On route_7's database the first
round took the 43 nets to 3.

Clock taps
----------

route_5's clock check gave 0.740 ns of skew at ss, with taps 0 and 1 late.
A probe on the global-route databases of route_5 and route_7 (placement
parasitics, ss) gave the arrival at each tap's root and the median register
below it:

.. list-table:: route_7 tree, registers by tap, ss, placement parasitics (ns)
   :header-rows: 1

   * - Tap
     - Registers
     - x of root (um)
     - At root
     - Earliest
     - Median
     - Latest
   * - gates
     - 1,344
     - 1,358
     - 0.827
     - 2.858
     - 2.929
     - 3.033
   * - 0
     - 600
     - 283
     - 1.563
     - 3.463
     - 3.715
     - 3.844
   * - 1
     - 601
     - 751
     - 1.558
     - 3.416
     - 3.526
     - 3.734
   * - 2
     - 599
     - 1,286
     - 1.477
     - 3.204
     - 3.239
     - 3.255
   * - 3
     - 601
     - 1,464
     - 1.478
     - 2.909
     - 2.959
     - 2.971
   * - 4
     - 601
     - 1,679
     - 1.479
     - 2.850
     - 2.920
     - 3.145
   * - 5
     - 600
     - 1,960
     - 1.565
     - 2.955
     - 3.121
     - 3.217
   * - 6
     - 601
     - 2,156
     - 1.568
     - 3.004
     - 3.052
     - 3.077
   * - 7
     - 601
     - 2,433
     - 1.570
     - 3.111
     - 3.327
     - 3.511

The spine itself was balanced within 0.09 ns. The spread came from below the
roots. Taps 0 and 1 held the registers at the outer ends of the west
channels (75 and 27 registers at y 112 to 253 um and 1,352 to 1,621 um,
beside the SRAM inputs), so their trees covered the full die height at depth
4, against depth 2 to 3 elsewhere. Their equal share of registers also gave
tap 1 over 1,000 um of spine where the logic is sparse. route_5's tree gave
the same figures within 0.01 ns apart from the gates' tap.

The tree stage now gives the registers more than 100 um beyond the spine
band taps of their own, one for each channel end (5 taps, 49 registers),
makes each spine tap at most 600 registers within 280 um in x (11 taps), and
after the tree puts clkbuf_4 stages ahead of every tap root whose latest
register arrives early, so that it lands within 0.05 ns of the tree's latest
register. Three versions were tried in turn on route_7's scan database:

.. list-table:: tree stage trials on route_7's scan database, ss, placement parasitics
   :header-rows: 1

   * - Version
     - Registers arrive (ns)
     - Skew (ns)
     - Result
   * - route_7's tree
     - 2.850 to 3.844
     - 0.994
     - 195 hold buffers
   * - medians chased to the latest median, each round
     - 4.070 to 4.534
     - 0.464
     - the target crept up 0.76 ns in eight rounds, because a delayed tap
       lightens its spine net and the taps left on it speed up
   * - medians to a fixed target
     - 3.412 to 3.897
     - 0.485
     - an overshooting tap set a later insertion delay
   * - latest registers to a fixed target (kept)
     - 3.314 to 3.679
     - 0.365
     - 36 delay buffers, 154 hold buffers

Flow run
--------

From the tree stage onwards the run gave the figures below. The run stopped
after the route stage, because the complete run of the same flow (route_9)
was started beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7
     - route_8
   * - tree stage, hold buffers
     - 195
     - 154
   * - tree stage, trunk nets
     - 142
     - 178 (the delay stages and the new taps' inner levels)
   * - global route overflow, nets outside the trunk with a met5 guide
     - 0, 0
     - 0, 0
   * - setup / hold after global-route repair
     - +0.098 / +0.108 ns
     - +0.099 / +0.105 ns
   * - antenna nets after the global-route repair
     - 1
     - 3
   * - route stage
     - segmentation fault in the antenna repair
     - 3,506 s at six threads, 0 routing violations after each detailed route
   * - antenna nets after each detailed route
     - 49 after the first
     - 44, 5, 2, 0 (three rounds of repair: 176, 39 and 23 diodes)
