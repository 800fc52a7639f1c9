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
       taken out (see "Nakhodka-DRM design plan", section Clock structure)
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
     - 488 buffers for slew, 95 hold buffers, 5,592 diodes in five rounds,
       21 nets left over the antenna ratio

Detailed routing took 86 minutes in two rounds. The first ended with no
violations, the antenna check then found 53 nets, 582 more diodes went in, and
the second round ended with none again after 27 iterations. 22 nets were
still over the antenna ratio.

The ECO stage read the flow's own extraction, which now annotates every net
(STA-1650 is gone), and found setup at -0.108 ns with seven slew or
capacitance violations. Its detailed route stopped on a pin without an access
point (DRT-1231 on ``u_soft_path/u_written_flags/written[274]``, RESET_B). The
stage took up the 51 wires around that pin and started the router again, but
the router had already dropped the block's wires on its first pass, so the
second pass rerouted the whole block, in 75 minutes. The stage then failed the
placement check after fill (DPL-0033), because the padding set for the new
cells was still in force. ``flow/eco.tcl`` now takes it off after their
legalisation, which has not been run yet. The sign-off command and the
project's checks were therefore run on the routed database before the ECO,
streamed to GDS by the flow's final stage into a folder of its own
(``-D flow=...``).

Sign-off
--------

The sign-off command ran every check in both modes at every corner on that
database (``signoff run ... -D flow=...``, eight jobs, 47 minutes, most of it
the KLayout deck). Its verdict was SIGNOFF FAIL, and it recorded its figures
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, rtl, bench, coverage, mutants,
       gatesim
     - pass: the rtl check now proves every register but 94 compare points
       (FIFO words and a few wide window fields), which rest on 20,000 random
       cycles. Gatesim passes every run on the synthesized and the final
       netlist
   * - parasitics, corners, power, grid, ir, placement, routing, macros,
       goals
     - pass: 104.0 mW on the workload at tt, IR drop 0.76% (VPWR) and 0.72%
       (VGND) fed at the met5 strap ends, router rules, opens and shorts 0
   * - drc, lvs
     - the deck ran clean (236 rules, SRAMs as black boxes, density not
       checked) and LVS compared 455,559 instances with no fault. Both failed
       only on their stale pending rows, which were then removed
   * - slack
     - **fail**: setup -0.184 ns at ss (51 endpoints, -6.875 ns), hold
       +0.114 ns at ff, +0.331 ns at ss
   * - clocks
     - **open**: 1,346 of 6,575 clock pins over 150 ps at tt (417 ps); port
       skew 0.222 ns at ss against 0.5
   * - antenna
     - **open**: 22 nets
   * - crossings
     - failed on one unlisted crossing, ``u_apb_regs.write_q`` to
       ``scan_out[4]`` in functional mode, then listed as static
   * - sdc
     - **fail**: scan ports timed in functional mode without a locked budget
   * - electrical, exceptions, constrained, record
     - failed only on stale pending rows, which were then removed

With the pending rows brought up to date and the crossing listed, the checks
crossings, electrical, constrained, exceptions, sdc and record were run again
on the same database with ``--record`` at ``4b0a950``. Crossings 12 of 12,
electrical 19 of 19, constrained 19 of 19 and exceptions 3 of 3 pass, and sdc
stands open under its pending row. drc and lvs were not run again, since
their only failure was the stale row.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (checks/clock_tree.tcl, the flow's SPEF)
     - pass at every corner: insertion 3.458, 1.817 and 1.203 ns and skew
       0.539, 0.283 and 0.180 ns at ss, tt and ff, and macro clock pins arrive
       2.913 to 3.433 ns at ss
   * - signal layers
     - **fail**: 151 signal nets carry met5 wire (578 shapes)
   * - trunk report
     - **fail**: 1,130 of 1,417 trunk segments on met1 to met3. Every met4
       and met5 segment meets double width and spacing
   * - scan shift
     - pass: eight chains of 821 and 822 flops shift without a mismatch
   * - own checks' bad inputs
     - every one refused for its reason

Causes found and not yet fixed
------------------------------

Signals on met5. The global router was run again on this run's tree database
with its overflow passes turned off (``-congestion_iterations 0``): no signal
net then had a met5 guide, against 153 with the passes on. The overflow
report shows why the passes run. Gcells where a trunk net with the double
rule leaves the spine band, such as the spine net to the middle third's tree
root below the band, report 184 to 193 tracks of overflow from one or two
nets, and the passes then spread signals onto met5 regardless of their layer
range and drop the rule of two trunk nets (GRT-0273). The next run should
place every tree root on the spine band, so that the trunk's met5 wire stays
where the strap pattern leaves met5 free.

Clock slew behind the clock gates. Each gate drives its registers through one
clkbuf_8 placed at the gate, up to 26 registers over about 1 mm of wire, which
gives 417 ps at the typical corner against 150. These branches need a second
buffer or the larger clkbuf_16 where a gate has many registers.

The ECO restart. After DRT-1231 the router must not be run again on the same
database. The new cell beside the pin has to move first, or the routed
database has to be read again before the second attempt.

Setup. The worst path starts at ``eq_data[70]`` with the port budget of
5.0 ns, passes through the ingress beat decode, and ends on the enables of
``window_ctrl`` current through four buffer stages for its 70 loads
(2.4 ns). This is what the ECO's repair was working on.
