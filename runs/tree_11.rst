tree_11: trials of the tree stage behind the clock gates
=========================================================

route_10 failed sign-off on the clock slew at tt alone (107 of 6,575 pins
over 150 ps, 213.79 ps) and the project's clock check on insertion delay
(3.642 ns at ss against 3.5). Both came from the 84 clock gates of the gain
table. The placer left the gates in one cluster beside their enable logic,
100 to 450 um from their registers, and each gate's 16 registers lie over
about 200 by 200 um, interleaved with the other gates' registers. Each group
buffer beside the gate drove up to 450 um of wire.

The trials ran the tree stage on route_10's scan database (``4_1_scan``) at
eight threads, most of them through global route, and were judged by an
earlier form of ``scripts/clock_probe.tcl`` at global-route parasitics with
the flow's layer adjustments. On route_10's own global-route database the
probe gives 105 register clock pins over 150 ps at tt against 101 on the
routed database, and at ss a latest register at 3.724 ns against 3.642 ns
routed (free registers 3.145 to 3.564 ns against 3.046 to 3.465 ns). The
probe reads global routing about 0.1 ns pessimistic at ss and about right
for slew at tt.

Note that the trials below were probed on the tree database, before the
global route stage's repair and diodes, while route_10's 105 pins come from
that stage's saved database. On the saved database of route_11's own global
route stage the last tree has 65 pins over, not 9, and route_10's tree
database gives 83 (tree_12).

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree behind the gates
     - Clock layers
     - Pins over 150 ps at tt (worst)
     - ss registers (skew), gated
     - Other result
   * - route_10: gates in their cluster, groups of 8 within 300 um, a clkbuf_16 for each beside the gate
     - met1 to met4
     - 105 (0.23 ns)
     - 3.145 to 3.724 ns (0.579), gated 3.386 to 3.724
     - routed: 101 pins, 3.642 ns, skew 0.596
   * - gates at the centre of their registers, a clkbuf_16 over the gate, a clkbuf_8 at the centre of each group of 8 within 250 um
     - met1 to met4
     - 124 (0.26 ns)
     - 3.141 to 3.788 ns (0.647), gated 3.309 to 3.788
     - leaf nets up to 0.13 pF, branch nets up to 0.23 pF
   * - as above, groups of 8 within 150 um
     - met1 to met4
     - not probed
     - not probed
     - global route stopped in repair (GRT-0183 on a scan-enable net); repair then stopped on RSZ-3006, buffering an enable net into a dont_touch gate
   * - gates at their registers, groups of 4 within 300 um, a clkbuf_16 for each at the gate, enable drivers moved with the gates and a buffer at each test enable
     - met1 to met4
     - 41 (0.32 ns)
     - 3.146 to 3.679 ns (0.533), gated 3.274 to 3.679
     - gain table at 85 to 97% cell density; the antenna loop of global route ran over 20 minutes and was stopped
   * - as above, enable drivers left in place, gates open to repair
     - met3 and met4
     - 20 (0.26 ns)
     - 3.139 to 3.621 ns (0.482), gated 3.243 to 3.621
     - global route normal; 13 group nets with detours of 0.12 to 0.25 pF
   * - groups split until their box with the gate spans at most 300 um
     - met3 and met4
     - 27 (0.30 ns)
     - 2.919 to 3.546 ns (0.627), gated 2.919 to 3.456
     - gate delay 0.56 to 0.79 ns at ss with its number of groups; the gates' tap fell 1 ps short of a delay stage
   * - a clkbuf_16 over each gate driving the group buffers
     - met3 and met4
     - 40 (0.29 ns)
     - 3.149 to 3.675 ns (0.526), gated 3.253 to 3.675
     - every group buffer stacked at the gate, their nets leaving the same few gcells
   * - each group buffer 25 um from the gate towards its group
     - met3 and met4
     - 3 (0.18 ns)
     - 3.140 to 3.640 ns (0.500), gated 3.272 to 3.640
     - gated registers latest, one delay stage ahead of the gates' tap
   * - the gates' tap aligned against the other taps' latest register less 0.2 ns (route_11)
     - met3 and met4
     - 9 (0.19 ns)
     - 3.014 to 3.538 ns (0.524), gated 3.014 to 3.388
     - ff 1.132 to 1.342 ns (0.210); global route of route_11: setup +0.064 ns, hold +0.098 ns at ff

Lines of the tools from the trials and the first attempt:

.. code-block:: text

   [ERROR GRT-0183] Net scan_enable_0_192: heap underflow during 3D maze routing.
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_symbol_path/u_gain_table/g_rb\[4\].g_symbol\[12\].u_entry/u_gate/u_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_symbol_path/u_gain_table/_0065_
   [INFO GRT-0015] Inserted 365 diodes.      (third round, 19 minutes to the next line)
   [INFO GRT-0015] Inserted 180 diodes.      (fourth round, no next line after 35 minutes)
   #2 grt::FastRouteCore::mazeRouteMSMD(...)  under grt::GlobalRouter::repairAntennas (gdb)

The tree builder given each gate's output net hung 8 registers on each of
two leaf buffers per gate, as wide as route_10's groups, and was not carried
further.

Cause and fix
-------------

The slew came from the load on each group buffer, and the load from two
things. The gates stood far from their registers, and the group buffers
stood together at the gates, so that their nets left the same crowded gcells
of the gain table and the global router sent some round detours of up to
0.25 pF. route_11's tree stage moves each gate to the centre of its
registers, feeds the group buffers from a clkbuf_16 over the gate, so that
the gate's own delay no longer follows its number of groups, places each
group buffer 25 um towards its group and routes clock nets on met3 and met4,
where route_10 used 12% and 8% of the tracks. The gates stay open to repair,
which buffers their enable nets.

The insertion delay came from the alignment of the gates' tap. Placement
parasitics put the gated registers about 0.2 ns earlier against the other
taps than global-route parasitics do, so the gates' tap is now aligned last,
against the other taps' latest register less 0.2 ns, and took no delay
stage. An SRAM clock pin more than 250 um from its leaf buffer gets a second
buffer beside it (bank 3 clk1 and bank 7 clk1).

The first ``make signoff`` of this tree, in a fresh clone of ``75518ed``,
stopped in the global route stage's antenna repair. Its first two rounds
(2,523 and 944 diodes) took a minute, but the reroute after the third round
took 19 minutes and the one after the fourth had not ended after 35, inside
FastRoute's maze routing (``mazeRouteMSMD`` under ``repairAntennas``, read by
gdb), so it was stopped. The trial with group buffers stacked at the gates
and no clkbuf_16 over them had finished all five rounds in minutes. The stage
now runs two rounds (``57e821a``), and the route stage's own rounds repair
the rest. route_11 is the run of ``57e821a``.

Not done: the 9 pins left over 150 ps at global route (gate 35's far groups,
whose nets still detour) have no fix of their own, and the trials were not
routed.
