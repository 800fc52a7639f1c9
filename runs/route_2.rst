route_2: the whole flow and sign-off from a clean checkout
==========================================================

``make signoff SIGNOFF_ARGS=--record`` was run at eight threads in a fresh
clone of commit ``71b5895``, with an empty build folder. Its global-route stage
stopped on EST-0104 (a second parasitics estimate after the antenna diodes),
so the clone was moved to ``de89425``, which drops that estimate, and
``d4994da`` (diodes only in the antenna round after detailed routing), and
``make signoff`` was started again. Synthesis, floorplan, power grid,
placement, scan and clock tree were up to date and were not redone. The RTL
is the frozen RTL of ``00fc1a2``.

Changes since route_1
---------------------

.. list-table::
   :header-rows: 1

   * - Finding of route_1
     - Cause
     - Change
   * - 122 signal nets with met5 wire
     - antenna repair drew jumpers, and a jumper over met4 lands on met5
     - diodes only in both antenna rounds
   * - 230 diode pins over the 1.0 ns slew limit
     - the diodes loaded nets that were repaired at a 10% margin
     - repair at global route with a 50% slew margin, ahead of the diodes
   * - 7 clock pins of combiner registers at 414 ps
     - each SRAM clock buffer sat at its macro and hung up to 500 um of wire
       on a net that also clocks registers
     - the SRAM clock buffer stands beside its leaf buffer and drives the wire
       alone
   * - skew 0.95 ns, insertion 3.89 ns at ss
     - registers hung on inner tree nets arrived one buffer early, each spine
       driver carried four or five taps, and a tap buffer stood in front of
       every tree's own root buffer
     - buffers down to the tap's depth, three spine drivers, tap buffers
       taken out (see the design plan, Clock structure)
   * - ECO stopped on DRT-1231
     - a pin without an access point beside a new cell
     - the ECO takes up the wires around that pin and routes again
   * - the flow's SPEF left names with '/' unannotated
     - the reader took '/' for the hierarchy divider
     - the SPEF is written with '|' as its divider and read with that
       separator

The estimates for the clock tree come from the tree stage alone (``TREE_ONLY``)
on route_1's scan database, with parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at ss (ns)
     - Skew at ss (ns)
   * - route_1 as built
     - 3.885
     - 0.948
   * - SRAM clock buffers beside their leaf buffers
     - 3.785
     - 0.849
   * - and registers brought to their tap's depth
     - 3.855
     - 0.526
   * - and tap buffers taken out
     - 3.644
     - 0.530
   * - and three spine drivers, all clkbuf_16
     - 3.512
     - 0.815
   * - and the middle spine driver a clkbuf_8
     - 3.504
     - 0.592

Sixteen taps in place of eight, and trees below the clock gates' branches,
were also tried at this stage. Both made insertion and skew worse (4.15 and
1.23 ns, 3.98 and 1.08 ns) and were dropped.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Note
   * - synthesis
     -
     -
     - 39,094 cells, macros included
   * - placement
     - +0.170
     - +0.32 at ss (ideal clocks)
     - 47% utilization
   * - scan
     -
     -
     - 6,574 flip-flops in eight chains of 821 and 822, one lockup latch
       where chain 4 passes to ``pclk``
   * - clock tree, repaired
     - +0.219
     - +0.120
     - 140 hold buffers, 114 trunk nets on the trunk rule, 48%
   * - global route
     - -0.391
     - -0.072
     - before repair
   * - global route, repaired
     - +0.038
     - +0.079
     - 488 buffers for slew, 95 hold buffers; 5,592 diodes in five rounds,
       21 nets left over the antenna ratio
