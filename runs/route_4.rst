route_4: the corridor floorplan through detailed route
======================================================

route_4 is the first run of the revised floorplan (outer strips as
corridors, logic in the spine, the channels and the east bay). It ran in the
working build of the main checkout at eight threads, from synthesis to
detailed route, at commit ``3e74f9e`` for placement and the clock tree and
``b7dcdc4`` flow settings for global and detailed route (the working tree
held the same flow files, and only documentation and checks changed between
them). The trunk was not yet pre-routed. Its nets went through the global and
detailed router like the others, held to met1 to met4 with the double rule on
met4. The run answers whether the floorplan routes on met1 to met4 alone and
what it does to timing and antennas. It stopped after detailed route. The
routed database was extracted at all three corners and given the signal-layer
check, the clock check and a timing report (below); the ECO, the sign-off run
and the other checks were not run on it.

Global-route probes
-------------------

Each probe ran the global-route stage's settings on the tree stage's
database of the same floorplan, in a session of its own at four threads.

.. list-table::
   :header-rows: 1

   * - Probe
     - Layers
     - Overflow passes
     - Overflow left
     - Nets outside the trunk with a met5 guide
   * - route_3 settings on the new floorplan
     - signals met1-met4, clocks met4-met5
     - 10
     - 0
     - 241 (103 signal, 138 clock)
   * - met5 out of the grid, first pass only
     - met1-met4 for every net
     - 0 (``-congestion_iterations 0``)
     - 6,255 (met1 4,457, met2 1,268, met4 493, met3 37)
     - 0
   * - met5 out of the grid
     - met1-met4 for every net
     - 7
     - 0
     - 0
   * - route_4 global-route stage
     - met1-met4 for every net
     - 10
     - 0 (0 again after repair)
     - 0 (0 again after repair)

The route_4 stage's own lines, before and after its repair::

    Total          2168775        317288           14.63%             0 /  0 /  0
    global route: 0 nets outside the trunk with a met5 guide (0 signal, 0 clock)
    [INFO GRT-0015] Inserted 2309 diodes.
    ...
    [INFO ANT-0002] Found 0 net violations.

The first-pass overflow of the third probe lies where pattern routes cross a
macro (capacity 0 under the macro's obstruction). The overflow passes move
them into the channels and corridors. With met5 out of the grid no net can
reach it, and the floorplan has the room on met1 to met4 that route_3's did
not.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_3a
     - route_4
   * - spine height
     - 381.5 um
     - 668.4 um
   * - SRAM inputs buffered at the channel ends
     - none
     - 306, and 20 SRAM clock buffers (clk0 buffers 14 um from the pin)
   * - setup slack at placement (ideal clocks)
     - +0.170 ns (place_1)
     - +0.51 ns
   * - setup slack after the tree stage's repair, ss
     - not recorded
     - +0.056 ns
   * - hold buffers at the tree stage
     - 589
     - 577 (653 endpoints under the 0.12 ns margin)
   * - setup slack after global route and repair, ss
     - not recorded
     - +0.169 ns
   * - antenna diodes at global route
     - 5,896
     - 3,201

Hold buffers at the tree stage
------------------------------

A probe timed the tree stage's database before its repair (the stage run with
``TREE_ONLY``, parasitics from placement) at ff_n40C_1v95. Of the 653
endpoints under the 0.12 ns margin, 491 are launched by registers and 162 by
input ports. 432 of them are registers of the gain table, which sit behind its
clock gates, and 119 are in the ingress stage. On every one the capture clock
is later than the launch clock, by 0.31 to 0.50 ns for clk and about 1.26 ns
for the pclk paths. The arrival times of the registers themselves differ far
less. Behind the gates the median is 1.201 ns and in the free trees 1.226 ns
(1.096 to 1.484 ns). The rest comes from the long-life derates (early 0.95,
late 1.05 on cells and nets), which apply to the whole non-common part of two
clock paths, and the gated branches leave the free tree at the rise, so launch
and capture share only the root. The hold buffers therefore answer derated
clock paths, not a mistake in the tree. Sharing more of the tree between the
gain table and its launching registers, or a shorter gated branch, would
reduce them. Neither was tried in this run.

Insertion delay at ss with parasitics from placement reached 3.84 ns on the
registers of taps 0 and 1 (the western taps, 1,300 um of spine wire from the
spine drivers), against 2.85 ns on the earliest. Extracted figures come from
the routed run with the pre-routed trunk.

Trunk pre-route premise
-----------------------

Before the trunk was pre-routed, the behaviour of the routers on a net with
fixed ordinary wiring was tried on the kit's gcd example (ORFS sky130hd):
after a full route, one clock net (``clknet_0_clk``, five pins) kept its
routing with status FIXED and every other net lost its routing (DEF round
trip). The global router then routed the other 488 nets and not that one,
and the detailed router finished with 0 violations and left the fixed net's
routing identical, segment for segment.

Routed database
---------------

Detailed route converged to 0 violations in its first pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 38 net violations.
    ...
    [INFO ANT-0002] Found 4 net violations.

The antenna check then found 38 nets, the repair added diodes, and the second
detailed route left 4 nets over the ratio, none of them at an SRAM input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signal layers (``make layer-check``)
     - pass: no net outside the 33 trunk nets has met5 wire (route_3c: 218)
   * - timing, flow extraction
     - setup +0.282 ns at ss, hold +0.081 ns at ff, no slew or capacitance
       violation
   * - clock check, flow extraction
     - skew 0.740 ns at ss (fail, limit 0.6), 0.406 at tt, 0.271 at ff;
       insertion 3.421, 1.839 and 1.223 ns
