route_1: scan, clock tree and first routing of the full design
==============================================================

The placed database of place_1 was taken through the new stages at eight
threads: scan stitching, the clock tree with its long-life trunk, global and
detailed routing with antenna repair, and extraction at both corners. The
sign-off command was then run on the routed database (``-D stage=...``) in
groups, before the ECO and GDS stages had finished, so drc and lvs were not
run.

Scan and clock tree
-------------------

Scan stitching built eight chains of 823 and 822 flip-flops (6,582 in all),
with one lockup latch where chain 4 passes from ``clk`` to ``pclk``. The
clock tree's trunk rises from the south edge through the channel between B1
and B2 to two spine drivers and eight taps. After the tree, the SDC was read
again and setup and hold were repaired at both corners (164 hold buffers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Note
   * - scan
     - >= 0 (ideal clocks)
     - +0.33 at ss (ideal clocks)
     - utilization 47%
   * - clock tree
     - +0.163
     - +0.119
     - utilization 48%, placement parasitics

Routing tries
-------------

The first three tries stopped before detailed routing, each for a cause that
the next one removed:

.. list-table::
   :header-rows: 1

   * - Try
     - What stopped it
     - Fix that followed
   * - 1
     - global route dropped the non-default rule of a gated-branch trunk net,
       and detailed routing refused ``-bottom_routing_layer`` (DRT-0509)
     - routing layers set with ``set_routing_layers``
   * - 2
     - global route dropped the rule of two of three spine nets and kept
       iterating on overflow
     - two spine drivers midway between the outer taps
   * - 3
     - ``DRT-0155 Guide in net clk uses layer met5 (12) that is outside the
       allowed routing range [met1 (4), met4 (10)]``
     - global and detailed routing split into two stages, detailed routing
       given met1 to met5

Try 4 routed to zero router violations. Global route took 534 s with no
overflow (setup -0.526 ns before repair, +0.110 ns after), and detailed
routing took 51.7 minutes. After the antenna diodes a second detailed routing
took 21.0 minutes, again to zero violations.

Sign-off on the routed database
-------------------------------

The first sign-off run stopped every check that writes the netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_gated_0' because a signal with the same
   name was already created

The clock-tree and scan stages create each new buffer and its output net
under one name, which Verilog cannot hold. 662 instances were renamed with a
suffix in a copy of the database, which also cured 642 nets reported without
parasitics (the scan-enable buffers' nets). The rename belongs in the stages
that create the buffers and is the next change to the flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed database
   * - slack (45 items, both modes, three corners)
     - pass: setup +0.453 ns (func, ss), hold +0.036 ns (ff)
   * - gatesim, structure, equiv, crossings, placement, macros, grid, routing
     - pass
   * - power, ir
     - pass: 103.6 mW on the workload, 0.76% drop (13.6 mV)
   * - rtl
     - fail: 155 registers differ and 172 are unmatched, all in unpacked
       arrays that the RTL reading and the synthesized netlist number
       differently
   * - antenna
     - fail: 10 nets, worst ratio 506.8 against 400
   * - electrical
     - fail: 230 antenna-diode pins at 1.254 ns slew, C0 ``dout1[1]`` at
       55.3 fF against 27.56
   * - clocks
     - fail: 7 clock pins at 413.9 ps slew at tt (limit 150)
   * - constrained, exceptions
     - fail: scan ports without delays in func, whose false paths match
       nothing
   * - drc, lvs
     - not run, no GDS yet

Clock skew at ss is 0.879 ns against the 0.6 ns target, with a mean
insertion delay of 2.14 ns. 122 signal nets carry 35 mm of met5 wire, because
detailed routing was given met5 for the trunk and the guides of 150 signal
nets reached it, which misses the met1 to met4 target. Both stand in
``signoff/pending``.

.. image:: route_1.png
   :width: 600
