route_6: the clock trunk pre-routed on met4 and met5
====================================================

route_6 tries the trunk as the plan now reads it. Every clock net that does
not drive registers or macro clock pins is a trunk net, pre-routed by a
separate stage (``flow/trunk.py``, between the clock tree and global route) on
met4 and met5 at twice the minimum width and spacing, with a generated via
stack from each cell pin to met4 (met3 landing 0.25 um2 against the 0.24 um2
minimum) and no met1 to met3 wire. Trunk cells are locked and kept from
repair, and the wiring is ordinary wiring with status FIXED. The stage reads
macros, straps and cells from the database, moves a trunk cell along its row
where a stack would meet a strap or another stack, and searches each net on a
grid of met4 columns and met5 tracks between the met5 straps. It stops a net's
search after 50,000 expansions.

Three attempts were made at the stage before a routed run. Each ran the
stage alone on the tree stage's database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Trunk nets, pins
     - met5 tracks
     - Unreached pins (nets)
     - Search
   * - route_6a
     - route_3 floorplan (commit ``e271c8e`` flow)
     - 218, 1,242
     - 128
     - 629 (about 160)
     - 630 s
   * - route_6b
     - corridor floorplan, met5 pairs 1.6 um apart, clkbuf_16 over its gate
       (54 of 84 found a free place)
     - 226, 1,239
     - 188
     - 594: 424 on the gated branches (clock_gated_N), 98 on the gates'
       tap tree, 60 gate to clkbuf_16, 12 others
     - 648 s
   * - route_6c
     - as route_6b, each gate's clkbuf_16 drives the gate's 16 registers
       itself, so the gated branches are leaf nets
     - 142, 492
     - 188
     - 152 on 57 nets: 95 on the gates' tap tree, 45 gate to clkbuf_16,
       12 others (one on the root net)
     - 98 s

The stage's last lines in route_6c::

    trunk: nets 142, pins 492, via stacks 490, via4 578
    trunk: met4 21103.4 um, met5 12962.9 um
    trunk: 242 cells moved, median 2.30 um, largest 36.34 um
    trunk: 152 pins unreached, 57 of 142 nets left to the routers (trunk_left.txt)

The cause is the gate cluster of the gain table. All 84 clock gates sit in
an area of 84 x 90 um (x 630 to 714 um, y 598 to 688 um), because their enable
logic is placed together, while each gate's 16 registers spread over 357 um
on average (half perimeter). A met5 trunk wire with its double spacing takes
9.6 um, so the 90 um of height holds about ten met5 tracks, and every gate
brings two or three trunk pins, each with a stack and a met4 run to a met5
track. Moving the met5 straps into pairs 1.6 um apart (same straps, same
pitch) raised the trunk tracks from 128 to 188. Making the gated branches
leaf nets took 84 trunk nets out and cut the unreached pins to 152, and the
hold buffers of the tree stage fell from 577 to 195, because the gated
registers now arrive before the free ones (median 2.90 against 3.18 ns at
ss with placement parasitics) instead of with them. What is left lies in the
cluster: the nine leaf nets of the gates' tap tree, which each reach about
ten gates, and the 30 gates whose clkbuf_16 found no free place over them.

Since the stage otherwise stops the flow, a net whose search does not finish
is left to the global and detailed routers on met1 to met4 like a leaf net
(``trunk_left.txt``). It stays in the trunk list, so the trunk report fails on
it. The fix that remains is in the placement of the gate cluster (spreading
the gates, for example by padding on the gate cell, so that each gate has its
own met4 column and a met5 track within reach), which was not tried.

A fourth attempt on the route_12 tree
-------------------------------------

The stage ran once more, with ``TRUNK_PREROUTE=1`` at four threads, on
route_12's tree database (commit ``3a231e2``), where each gate stands at the
centre of its registers and a clkbuf_16 over it drives one clkbuf_16 for each
group of at most 4 registers 50 um out. The gates no longer stand in one
cluster, but the branch from each gate's clkbuf_16 to its group buffers is a
trunk net again, so the trunk holds 262 nets. The stage's last lines::

    trunk: nets 262, pins 660, via stacks 658, via4 814
    trunk: met4 23888.0 um, met5 12461.1 um
    trunk: 325 cells moved, median 1.84 um, largest 22.26 um
    trunk: 345 pins unreached, 101 of 262 nets left to the routers (trunk_left.txt)

.. list-table::
   :header-rows: 1

   * - Figure
     - route_6c
     - route_12 tree
   * - trunk nets, pins
     - 142, 492
     - 262, 660
   * - nets reached at every pin
     - 85
     - 161
   * - nets left to the routers
     - 57
     - 101
   * - search time
     - 98 s
     - 175 s

Of the 101 nets left, 76 are branches from a gate's clkbuf_16 to its group
buffers (clock_gated_N, 267 of the 345 pins), 11 are nets from a gate to its
clkbuf_16, 9 belong to the gates' tap tree and 5 are spine, delay and root
nets. The search reached 161 nets against 85 in route_6c, but a smaller
share. Each gate's branch runs about 100 um in the gain table, and the 84
branches share the three met5 trunk tracks of each 27.2 um strap gap over
it. The search stops a net after 50,000 expansions. A higher limit, an order
of routing by length, and met4 alone for branches shorter than a strap gap
were not tried. The database went no further, so the pre-route stays off,
and the trunk report of route_12 fails as route_10's did.


Global and detailed route of route_6c
-------------------------------------

route_6c went on through global route in the working build of the main
checkout (commit ``9738091`` and then ``57ffc44`` for the antenna change
below). The global router passed over the 85 pre-routed nets, as it had on the
kit's gcd example (route_4, Trunk pre-route premise), and ended with no
overflow and no net outside the trunk with a met5 guide. Setup slack after
repair was +0.151 ns at ss and hold +0.101 ns at ff.

Two faults came up. The antenna repair of the global-route stage tried to
hang a diode on ``pclk``, which the trunk holds dont_touch (ODB-0373). With the
trunk released for the repair and its diodes taken off again, the repair then
took the block's routing for detailed routing (GRT-0121) and stopped on an
assertion inside ``repairAntennas``. The stage now repairs antennas only when
nothing is pre-routed. The detailed router then stopped in its first
iteration on a pin without an access point::

    [ERROR DRT-1231] Pin clkbuf_0_clock_tap_0/X does not have access point

That buffer drives a trunk net that the search had left to the routers, and
its cell stands locked among the fixed stacks of its neighbours. The cause was
not looked into further in this run. Since the flow must complete, the
pre-route became a flow setting, off by default (``TRUNK_PREROUTE=1`` turns it
on), and route_7 runs without it.

Not tested: extraction, timing, the trunk report and the open check on a
routed database with the pre-route.
