Design review
=============

The architecture plan was reviewed against the requirements before design work
began, and every finding was shown with a concrete failing case. Fixes were
taken into the plan. Bench cases are named as ``+test`` takes them, and one run
may list several.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With K = 1,024, 580 REs, 16QAM, rv 1 then rv 0 in one-subframe
       windows, the second window re-reads lane groups 8 and 9 two cycles
       after the first wrote them, before the write-backs land. The same
       happens with K = 864, 816 REs, rv 2 then rv 3, and with K = 1,024 QPSK,
       772 REs, rv 0 then rv 2.
     - high
     - The de-rate-matcher compares the word address of every group it issues
       with the write-backs still in flight and stalls on a match.
     - ``r1_window_change`` (the three cases, then random back-to-back
       one-subframe windows at K = 40 and 1,024)
   * - R2
     - One-subframe 16QAM windows with K = 1,024 and 936 REs take 482 lane
       cycles per 468 input beats. One-subframe blocks on alternating
       processes made readout and the next block's lanes share read port 1.
     - high
     - A lane group whose written flag is clear is stored without a read, so a
       new block's first pass leaves port 1 to readout. The remaining rates
       (1.94 and 1.82 REs per cycle) are stated as limits of the design in
       "Nakhodka-DRM interface", section Throughput and latency.
     - ``onesub_16qam``, ``onesub_qpsk``, ``b2b_blocks`` (each with its rate
       figure) and ``workload`` (``re_per_kcycle``)
   * - R3
     - Transmission mode 9 leaves 9 REs per RB in some symbols, so a beat held
       RE 8 of RB 0 and RE 0 of RB 1 under RB 0's gain, giving wrong 16QAM
       thresholds for the second RE.
     - medium
     - Bit 70 of the beat marks the second RE valid, a beat never spans an RB
       or symbol, the subframe index is three bits, and the combiner addresses
       by RE number.
     - ``odd_rb`` (9-RE and 11-RE RBs at 1, 3 and 6 PRBs, different gains
       per RB)
   * - R4
     - With both Gray pointers at 6, a reset of one domain alone moved one
       pointer by two bits at once, so the core could run stale descriptors or
       see six entries in a four-entry FIFO, and a push just before a core
       reset was answered OKAY and lost.
     - medium
     - Both pointers and their synchronizers are reset by ``presetn`` and
       ``rst_n`` together, asserted asynchronously and released by the
       synchronizer of each domain. Pushes and pops wait until both sides are
       out of reset. "Nakhodka-DRM interface", section Resets, states the fate
       of a push that completes as ``rst_n`` falls. This fix was replaced by
       the flush handshake of R11.
     - ``reset_core`` and ``reset_apb`` (each reset alone in mid-traffic with
       the pointers at 6, an access in the first cycle after release)
   * - R5
     - A one-subframe window after a window that left non-zero sums met two
       rules at once. As a final subframe it added the old sums, and as a
       first subframe it passed nothing on.
     - medium
     - A one-subframe window bypasses the combiner macros and the gain table,
       and each RE is demapped with its own beat's gain.
     - ``odd_rb`` (one-subframe window right after a sixteen-subframe window)
   * - R6
     - Block A (K = 1,024, 936 REs, 16QAM) is followed by a one-subframe
       block B (104 REs, QPSK) on the other process. B waits for the 514
       output beats of A, 530 to 560 cycles after its last RE.
     - medium
     - Latency is counted from the block's last RE, as the requirements
       count it. The blocks share one decoder port, so such a block B misses
       the requirements' 520 cycles: 537 cycles for a 24-RE B in
       ``latency_short_block``, 497 in ``short_after_long``. The miss is
       listed in the pending file. The interface specification counts the
       limit for a block that ends before an earlier block's readout has
       ended from that readout's last beat. Read port 1 is shared by turns
       (R12).
     - ``latency_short_block`` and ``short_after_long`` (each prints its
       worst block), and the worst block of every run held by the locked
       latency goal (fails at -17)
   * - R7
     - At 46% utilization counted as the tools count it, the core is
       5.7 mm2 and the macros cover 39%, whereas the requirements state that
       the macros fill most of the outline.
     - medium
     - None to the plan. The 2:1 and 46% targets are met together only under
       the tools' definition, because a data-flow row of C0, four banks and
       four 60 um channels is 2,744 um wide. The definition is stated in
       "Nakhodka-DRM design plan", section Floorplan, and measured at
       placement.
     - the floorplan check (``make flow-check``) and the placement figures
   * - R8
     - At four lanes the workload's 16QAM windows take 3 x 468 + 962 cycles,
       about 1,770 REs per 1,000 cycles against a fixed 1,990.
     - medium
     - The locked throughput and latency goals depend on the lane count.
     - ``workload`` (figures ``lanes`` and ``re_per_kcycle``); at four lanes
       ``make assertions-lanes`` measured 1,776 against 1,750
   * - R9
     - Seven of ten addr1 pins of a 1024x8 bank and five of nine of a 512x32
       macro sit on the east edge, and C0 and C1 have their port-0 pins on
       the west edge facing the core boundary.
     - low
     - Read addresses are budgeted as channel traffic of about 400 um, and a
       60 um channel separates C0 and C1 from the west core edge.
     - the placement run's timing and congestion map (runs/)

Second review
-------------

A second reading of the plan against the requirements gave three more cases.
Each was checked against the design as built, with a directed bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R10
     - K = 1,024, a QPSK rv 2 window of about 780 REs, then the same block in
       a 16QAM rv 0 one-subframe window that starts a few lane groups before
       the first one ended. A compare made only at window start would let the
       second and third shared groups read before their write-backs land.
     - high
     - None needed. The de-rate-matcher compares every group it issues, not
       only the first of a window, with the lane, read and add stages, which
       hold every write not yet presented to the bank.
     - ``window_change_groups``, and an assertion in every run that a lane
       read of a word follows the write of each earlier group to it
   * - R11
     - ``presetn`` falling alone just before a ``clk`` edge cleared the core
       side of the descriptor FIFO asynchronously, so the core could take a
       mix of two descriptors, and ``rst_n`` did the same to the full flag
       in the ``pclk`` domain.
     - high
     - Each reset clears asynchronously only its own domain. The FIFO and the
       event crossing learn of the other reset through a four-phase flush
       handshake. Pointers and event toggles cross in three stages and flush
       signals in two, so the flush is seen first.
     - ``reset_crossing`` (each reset alone at a sweep of phases, with an
       assertion that signals read across the domain change only on the
       reader's clock edge), ``reset_core``, ``reset_apb``
   * - R12
     - A QPSK retransmission on one process while the other process's block
       was read out waited for the whole readout, because readout always won
       read port 1, and ran at about one RE per cycle.
     - high
     - Readout and the lanes take turns on port 1, one cycle each, for as long
       as both ask. QPSK keeps two REs per cycle, and 16QAM groups that read
       every bank issue every second cycle while the readout lasts.
     - ``readout_overlap`` (prints the window's REs per cycle), ``b2b_blocks``

Floorplan revision
------------------

The floorplan was revised after route_3. The outer strips became routing
corridors, the trunk is routed apart from the other nets on met4 and met5,
and every net but the trunk is held to met1 to met4. The revised plan was
first reviewed against the requirements (R13 to R17).

The implemented floorplan departs from the plan in four points:

- the 512x32's din0 is driven from the channel end, up to 330 um away along
  the corridor
- the south pins enter through three 100 um channels
- the corridors are 54.4 um wide
- the macros are aligned on their outer edge

These departures and the implementation were given to one further reviewer
after the first placement of the revised floorplan (route_4, place) and before
its routed run. That review gave R18 to R22. All four departures were
accepted, the first with its rule restated as in R22.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - The macro inputs carry 0.06 um2 of gate area in the project's views,
       so 400 um of met4 from a spine driver to a bank's west-edge pin gives
       an antenna ratio near 10,700 against about 2,960 (about 45 diodes on
       one net, some 330 nets exposed). Route_3 left bank 3 addr0[8] at
       19,338 against 15,145.
     - high
     - A buf_4 at the outer end of the channel drives every input on a
       macro's outer half, within 100 um of a side pin (R22 for the outer
       edge). Setup repair runs without buffer removal, so they stay.
     - floorplan check (SRAM drivers, all 306 within their limit), antenna
       check of route_5 (4 nets, all on met1, none at an SRAM input), and
       3,201 diodes at global route in route_4 against 5,896 in route_3a
   * - R14
     - Behind a clock gate the clkbuf_8 of each group is the last buffer
       before its leaf cluster, so the gate's branch and the inner levels of
       each tap's tree are trunk nets. Route_3's 30-net trunk let about 170
       of them go at the default rule, 61 already on met5.
     - high
     - Every clock net that does not drive registers or macro clock pins is
       a trunk net.
     - the trunk stage, which finds 142 trunk nets from the netlist
       (route_6c), the trunk report over them, and the signal-layer check (no
       net outside the trunk on met5 in route_5). The trunk is not yet on met4
       and met5 (signoff/pending).
   * - R15
     - Repair, detailed placement and diodes after global route moved cells
       in route_3a, which would leave a fixed via stack behind its pin.
       Special wiring may be left out of the parasitics, and ordinary wiring
       may be reworked by the detailed router (route_3a's ECO reopened
       clock_spine_2).
     - high
     - Trunk cells are fixed before the trunk is routed and kept out of
       repair. The trunk is ordinary wiring with fixed status, the open check
       judges every net, and the ECO leaves the trunk alone.
     - route_6 (the pre-route premise tried on the kit's gcd example, where
       the fixed wiring was kept, and the routed attempt, which stopped on
       DRT-1231 before extraction), and the open check at every corner on
       route_5 and on route_24 (43,492 nets, none open), whose sign-off
       parasitics check passed
   * - R16
     - A plain via2 and via3 stack gives a met3 landing of about 0.125 um2
       against the 0.24 um2 minimum (the rule behind route_3b's 1,011
       shapes), so the router patches met3 at every trunk pin. The clk pin
       was on met2.
     - medium
     - Generated vias with a met3 landing that meets the minimum area. The
       clk and pclk pins are on met4.
     - trunk report of the pre-route (met3 landing 0.25 um2, route_6), pin
       check of the hand-off views (clk and pclk on met4)
   * - R17
     - The tree stage placed clock_root on the core's bottom edge, which the
       revision makes a hard placement blockage.
     - low
     - The root buffer is placed 5.44 um above the south corridor at the
       trunk column.
     - floorplan check on route_5's final database (no row or cell in a
       corridor)
   * - R18
     - Every clk0 is on the macro's west edge 41.7 um from the outer edge,
       375 to 405 um from the spine. The SRAM clock buffers stood beside the
       nearest leaf buffer, up to 558 um from clk0 (banks 5 to 7).
     - medium
     - The clk0 buffer is placed at the outer end of the channel beside the
       pin, like the data inputs' buffers, and its feed up the channel is a
       trunk net.
     - tree stage log of route_4 (every clk0 buffer 14 um from its pin)
   * - R19
     - pclk was placed by the pin placer on met2 outside the reserved met4
       column, so the first segment of a trunk net would be a minimum-width
       met2 wire.
     - medium
     - pclk is placed on met4 inside the trunk column, 4.6 um east of clk.
     - hand-off pin check on route_5's abstract (229 ports, 0 faults)
   * - R20
     - The power grid left met4 strap pieces in the corridors, in line with
       seven met4 inputs of the north row (C1 din0[0], din0[5], din0[14],
       din0[28] and others), which then had only met3 or a jog for access.
     - low
     - A met4 obstruction under each macro's corridor span while the grid is
       built keeps the straps out. The met5 straps stay.
     - power grid stage and routing check of route_5
   * - R21
     - Macros placed on the row grid put every met3 side pin 0.15 um off its
       met3 track (184 inputs), so each needs off-track access.
     - low
     - The south row is raised and the north row lowered by 0.15 um.
     - routing check of route_5
   * - R22
     - In the first placement 133 of the 306 SRAM input buffers were more
       than 100 um from their pin, and 41 more than 200 um. The pins concerned
       were the outer-edge din0 of every macro and four combiner addr0 pins.
     - low
     - The rule is restated on the ground that makes it safe. An outer-edge
       pin is on met4, and its net runs on met3 along the corridor and joins
       the macro's gate only at met4. The floorplan check holds outer-edge pins
       to 330 um and every other pin to 100 um.
     - floorplan check and antenna check of route_5

The trunk method, the power grid over the trunk and the clock limits were
revised after release 1.0. A review of the revised plan against the
requirements gave R23 to R27. The specification's clock and power
requirements and the revised plan were then given once more to a reader with
no part in them, which gave R28 to R36. A review of the plan as changed for
the trunk stage gave R37 to R41.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R23
     - A pre-routed trunk switches off the global route stage's antenna
       repair, which moves about 3,000 diodes into the route stage's rounds
       after the last timing repair, where incremental reroutes have
       lengthened leaf clock nets (route_19).
     - high
     - The other nets' antenna repair stays at global route. With the trunk's
       wiring in the database the repair took the routing source for a
       detailed route and stopped on an assertion in removeWireUsage, so the
       trunk is held as special wiring for the repair.
     - trunk_26 (the repair on trial 4's trunk: 960 and 95 violations, 3,221
       diodes, trunk wires attached again unchanged) and the global route
       stage of route_26
   * - R24
     - A fixed trunk has no antenna repair path. A 430 um met4 run into a
       clkbuf_4 input gives a ratio near 3,200 against 400.
     - high
     - The antenna check runs on the trunk alone as part of its route, and a
       trunk input that needs it gets a diode as a trunk pin, placed by the
       trunk stage and routed with the trunk in the next round. A trunk input
       still over the ratio after three rounds stops the stage.
     - trunk_25 (12 trunk nets over the ratio in trial 1, 7 in trial 4, up
       to 919 against 400), trunk_26 (16 diodes in three rounds, none over
       the ratio) and the trunk stage of route_26
   * - R25
     - The 22.4 um strap gap holds two double-rule met5 wires on the 3.4 um
       grid, not three.
     - high
     - Tracks are counted on the grid, floor((g - 9.6) / 6.8) + 1 a gap, in
       the plan's demand table.
     - trunk_25 (gain table demand 91 nets across a cut against 56 tracks,
       45 against 108 in trial 4)
   * - R26
     - The trunk report judged a via's own landing at double width, which the
       kit's vias never meet.
     - medium
     - A landing on met4 or met5 is judged with the net's own wire there, and
       a landing that no double-width wire covers must meet the double width
       itself. The trunk rule has no generated vias yet, and the router's
       stock vias serve the trunk (trunk_26_columns).
     - the trunk report's bad-input cases, its run on trunk_25's trial 4, and
       the trunk report of release_2
   * - R27
     - An ECO comparison that demands every other net unchanged fails correct
       ECOs (diodes, legalization, pin-access retries).
     - medium
     - The ECO stage compares every net's wiring before and after and fails
       on a trunk net changed, or any other net changed outside the nets that
       it logs with their reasons.
     - the comparison's bad-input cases, eco_25 (a two-buffer edit), and
       release_2's ECO (route_25's edit with 43,473 nets held: 0 trunk nets
       changed, no opens round, against three trunk nets cut in route_25)
   * - R28
     - With the SRAM clock pins as sinks, route_24 had an insertion delay of
       3.547 ns and a skew of 0.623 ns at ss, both set by macro pins, while
       the clock check judged registers alone and passed.
     - high
     - The clock check judges every sink of clk and pclk. The far SRAM pin's
       buffer is fed one level up with a clkbuf_8 halfway.
     - the clock check's case on route_24's figures, and its lines on
       route_25 at every corner
   * - R29
     - Skew and insertion are judged only at sign-off, while the trunk cells
       are locked after the tree stage, so a miss found there means a rerun
       from the tree. Placement parasitics have been off by up to 0.4 ns.
     - high
     - The trunk stage extracts the trunk alone at every corner and runs the
       clock check over every sink with that extraction over a placement
       estimate of the leaf nets, and a miss stops the stage.
     - trunk_26 (reach 80 um with the strap cut: 3.178 ns and 0.569 ns at
       ss, every corner within the limits), the trunk stage of route_26, and
       the clock check's case of an empty trunk extraction
   * - R30
     - The block alone is held to the whole 2% of IR drop, while a parent
       that drops 0.5% to the block edge would leave the cells 2.2% low if the
       strap pitch were widened to use the budget.
     - medium
     - None in the block. The block is one level, and the parent's share lies
       outside it. The integration manual gives the block's drop and its
       sources so that the parent can budget the rest, and no strap is removed
       in route_25.
     - sign-off IR drop of route_25
   * - R31
     - A net that drives a register and also a cell that passes the clock on
       is not a trunk net, and a trunk net given a diode as a pin would drop
       out of the trunk list on the next run, since every load must pass the
       clock on.
     - medium
     - The trunk list counts no diode as a load, so a rerun on a database
       with the trunk's diodes gives the same list. Nets of the first kind
       are still not trunk nets, and none was found in route_25's tree-stage
       trial, since its leaf nets carry besides their sinks only the tree
       builder's dummy loads, whose outputs are open.
     - ``scripts/trunk_trial/mixed_clock_nets.tcl`` on that trial's trunk
       stage database (0 nets)
   * - R32
     - A 0.6 um met4 trunk wire leaves 0.47 um to a default-rule wire on the
       next track, under the trunk's 0.6 um spacing, and the global router
       counts one track where the trunk takes three against other nets.
     - medium
     - While every other net is routed (global route, detailed route, the
       ECO and its antenna and opens rounds), each met4 and met5 trunk shape
       carries an obstruction widened by the rule's extra spacing, which the
       global router counts against the tracks. The obstructions are removed
       before each stage saves its database.
     - trunk report of route_25 and release_2 (the fault), and the trunk
       report of route_26
   * - R33
     - The plan stated the clock limits for clk only, while the requirement
       names no clock.
     - low
     - Both limits apply to clk and pclk, and the clock check judges both.
     - clock check of route_25
   * - R34
     - An ECO may leave the fixed wiring untouched and still change the clock
       sinks or make a trunk net drive a register.
     - medium
     - Partly fixed. The ECO compares the trunk's wiring, and the sign-off
       run checks the clock and trunk over the ECO's database. The ECO does
       not recompute the trunk list.
     - clock check and trunk report of route_25 and release_2, which run on
       the ECO's database (release_2: two met4 trunk segments 0.455 um from
       the ECO's rerouted net)
   * - R35
     - A regional strap pitch that is not a multiple of 3.4 um leaves fewer
       trunk tracks than the formula in some gaps.
     - low
     - No regional pitch is used yet. The demand script counts tracks from
       the straps' own positions.
     - trunk_25
   * - R36
     - Cells placed after the trunk is fixed can stand beside a trunk cell,
       where its stack covers their pin access (DRT-1231 in route_6).
     - low
     - The trunk's wiring is fixed before any later cell is placed, and the
       detailed router of the route stage and the sign-off DRC judge every
       new cell against it. No placement keep-out guards the stacks.
     - route_26
   * - R37
     - Cut guides do not keep the trunk off met1 to met3, since the router
       reads guides by gcell and adds the pin's whole gcell on every lower
       layer.
     - high
     - Not fixed. The detailed router held to met4 and met5 with the pins
       reached by via stacks did not converge, even with the trunk cells
       moved to free met4 columns (3,908 violations after five iterations,
       99% among the gain table's clock gates). The trunk stage runs with
       every layer open and the trunk report lists every jog.
     - trunk_26_columns, trunk_26_pins, trunk_26
   * - R38
     - The global route stage's antenna repair releases the trunk nets and
       destroys every diode on them.
     - high
     - With the trunk pre-routed, no later repair releases the trunk nets or
       takes a diode off them, the trunk's diodes are locked and dont_touch,
       and every later stage compares the diode count on trunk nets with the
       trunk stage's and stops on a difference.
     - route_26 (diode count at the global route, route and ECO stages)
   * - R39
     - Group buffers held to the gate's column leave leaf nets up to about
       250 um (403.6 ps at tt), and 0.2 ns more at ss would break the 87 ps
       insertion margin.
     - high
     - Registers are split along x until each lies within 80 um of its group
       buffer's column, and each group buffer stands in the column nearest
       its gate within that reach.
     - trunk_26 (clock check on the trunk stage's database) and route_26
   * - R40
     - A strap cut larger than the trunk needs moves the block's IR drop
       without cause.
     - medium
     - Partly fixed. The cut covers the trunk-only global route's met5
       overflow region alone (x 620 to 880 um, y 370 to 930 um), smaller than
       trial 2's. Its IR drop was not analysed before the trunk is routed on
       it.
     - sign-off IR drop of route_26
   * - R41
     - The trunk is timed as ideal wire in the repairs between the trunk
       stage and sign-off.
     - medium
     - Partly fixed. Reading the trunk's extraction over the global route's
       estimate takes away every other net's estimate, so the global route
       stage's repairs time the trunk by the global router's estimate of its
       fixed wiring (at ss 0.10 ns later at one spine load than the
       extraction). The ECO reads the full extraction.
     - trunk_26, sink arrivals of route_26
