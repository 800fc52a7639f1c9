route_3: make signoff from a clean checkout to its verdict
==========================================================

``make place`` and then ``make signoff SIGNOFF_ARGS=--record`` were run at
eight threads in a fresh clone of commit ``e1e0511``, with an empty build
folder. Synthesis, floorplan, power grid, placement and scan ran at
``e1e0511``. Before the clock-tree stage the clone was moved to ``cadcbd8``
(tree roots on the spine band, buffered groups behind the clock gates, the ECO
restart) and ``make signoff`` was started. Its global-route stage ran into
overflow passes on the trunk nets (see below), so it was stopped and the
clone was moved to ``4422bb0``, which takes the gated branches off the trunk
and holds the trunk rule back during global routing, and ``make signoff`` was
started again. Scan ran again there (its inputs changed), and the run went on
to the sign-off verdict. This is **route_3a**. The ECO of route_3a left one
net open, so the clone was moved to ``fb37e62`` (open nets rerouted by the
ECO, and the pending rows of route_3a) and ``make signoff`` was run again.
Global and detailed routing were up to date, and the ECO, final, hand-off, the
project's checks and the whole sign-off ran again as **route_3b**. Its reroute
of the open net left met3 shapes under the minimum area, so the clone was
moved to ``8d7fac6`` (open nets rerouted in a session of their own) and
``make signoff`` was run again from the ECO stage on, as **route_3c**. The RTL
is the frozen RTL of ``00fc1a2``. The commits between are flow, check and
documentation changes only.

Changes since route_2
---------------------

.. list-table::
   :header-rows: 1

   * - Finding of route_2
     - Cause found in this run
     - Change
   * - 1,346 clock pins at up to 417 ps of slew at tt
     - one clkbuf_8 at each clock gate for up to 26 registers over 1 mm
     - behind each gate a clkbuf_16 beside it drives a clkbuf_8 at the centre
       of each group of at most twelve registers within 150 um. The gates'
       tap hangs on the rise beside the spine drivers
   * - spine nets leaving the spine band at double width
     - the tree builder moved the tap buffers of taps 2 to 5 up to 330 um
       off the band and the gates' tap 880 um along it, and each tree's root
       buffer took the tap's place
     - each root buffer is put back where its tap was placed on the band
   * - overflow passes and GRT-0273 on trunk nets
     - the nets behind the clock gates (gate output and group feed) counted
       as trunk nets, 198 in all. The global router reads a net with the
       double rule as taking up to 190 tracks in a gcell of 17
     - the trunk stops at the clock gates (30 trunk nets). The trunk nets go
       without their rule while the global router runs and get it back for
       the detailed router
   * - ECO restart rerouted the whole block after DRT-1231
     - a second detailed route in the same session starts from dropped wires
     - the stage records the pin's cell and stops, and make starts it again
       from the routed database with a placement blockage around that cell
       (three attempts). route_3 met no DRT-1231
   * - (new in route_3a) the ECO left ``clock_spine_2`` open
     - its detailed route rerouted 58 um of the untouched spine net and left
       a gap on met5
     - the ECO extracts the routed block, and every net whose resistor network
       leaves a pin apart (``checks/spef_opens.py``) is taken up and routed
       again, up to three rounds. ``make open-check`` runs the same check on
       the final SPEF of every corner

The clock tree was judged on the tree stage alone (``TREE_ONLY``) on this
run's scan database, with parasitics estimated from placement and
``checks/clock_tree.tcl`` at ss:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - groups behind the gates, gates' tap on a spine driver
     - 3.631
     - 0.654
   * - gates' tap on the rise
     - 3.737
     - 0.726
   * - and every tree root put back on the spine band
     - 3.364
     - 0.487

Global-route probes
-------------------

``global_route`` alone (no repair) on this run's tree database, six threads,
counting the nets other than the trunk that have a met5 guide:

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow passes
     - Data nets on met5
     - Clock nets on met5
   * - 198 trunk nets with the rule (``cadcbd8``)
     - about 400 before it was stopped, GRT-0273 on 84 nets
     - not counted
     - not counted
   * - 30 trunk nets with the rule
     - 18
     - 208
     - 96
   * - 30 trunk nets, rule held back (the flow of route_3)
     - 15
     - 246
     - 136
   * - and layer adjustments 0.3, 0.2, 0.05, 0, 0
     - 14
     - 155
     - 124
   * - and ``-congestion_iterations 0``
     - none, overflow left on 9,773 gcells
     - 51
     - 153
   * - and ``-use_cugr``
     - overflow 17,824 left
     - 258
     - 159
   * - channels of 100 um (placed again)
     - 18
     - 214
     - 134
   * - macro rows mirrored, port 0 facing the spine (placed again)
     - 15
     - 211
     - 135

Every probe after the second row holds the rule back, as the flow does. The
last two were placed again from this run's synthesis in a scratch worktree,
with the floorplan change named, and were not kept.

With no overflow passes, 8,864 of the 9,773 overflowing gcells lie over the
SRAMs and are vertical. The SRAM abstracts obstruct 99.5% of met1 and met2,
97% of met3 and 97 to 98% of met4 over the macro, so a net that crosses a
macro row has met5 or the channels only, and the overflow passes spread
signals onto met5 to clear it. Neither wider channels nor mirrored rows
removed it. None of these settings was taken into the flow. The fix belongs
to the floorplan (where the logic that talks across a macro row sits, and
how much vertical room the channels give).

Stages (route_3a)
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Note
   * - synthesis
     - 52 s
     -
     -
     - 39,094 cells, macros included (sign-off counts 39,084)
   * - placement
     - 501 s
     -
     -
     - 47% utilization
   * - scan
     - 27 s
     -
     -
     - eight chains of 821 and 822 flops, one lockup latch
   * - clock tree, repaired
     - 58 s
     - +0.223
     - +0.120
     - 589 hold buffers, 30 trunk nets, 48%
   * - global route
     - 273 s
     - -0.255
     - +0.089
     - before repair, 15 overflow passes, no overflow left
   * - global route, repaired
     -
     - +0.157
     - +0.090
     - 409 buffers and 2,594 resized for slew, 13 hold buffers, 5,896
       diodes in five rounds, 20 nets left over the antenna ratio
   * - detailed route
     - 3,227 s
     - +0.085 (flow extraction)
     - +0.089
     - two rounds with 883 more diodes between them, two met5 shorts left (a
       signal net on met5 against a strap), 20 antenna nets, 49%
   * - ECO
     - 416 s
     - 
     - 
     - nine slew or capacitance misses (25 buffers, 4 resized), routed to no
       violation with the two shorts gone, ``clock_spine_2`` left open

Sign-off of route_3a
--------------------

The sign-off command ran every check in both modes at every corner
(``make signoff``, eight jobs) and gave **SIGNOFF FAIL** with 21 checks
passed. Routing, lvs, parasitics (the open spine net) and slack failed, slack
on its stale pending row although its figures passed. Antenna (19 nets),
clocks (2 of 6,575 pins over 150 ps at tt, 167 ps) and sdc stood open. DRC
passed (KLayout deck, SRAMs as black boxes, density not checked). Setup
was +0.120 ns, hold +0.109 ns and power 104.0 mW. Of the project's checks, the
clock check failed on the three pins of the open net, signal layers found 218
nets on met5 (157 signal, 61 clock), and the trunk report failed 820 of 1,119
segments (819 on met1 to met3). Scan shift and the checks' self-tests
passed.

Sign-off of route_3b
--------------------

The ECO found the same open on ``clock_spine_2`` after its detailed route (the
run repeats at a fixed thread count), routed it again in the same session, and
extraction then showed no open. The sign-off command ran every check again and
gave **SIGNOFF FAIL** with 23 checks passed. Routing and drc failed, both on
the same 1,011 met3 shapes under the minimum area (the router's checker, and
the deck's m3.6), spread over clock and signal nets. Antenna (18 nets), clocks
(the same 2 pins at 167 ps) and sdc stood open under their pending rows.
Parasitics, slack (setup +0.017 ns, hold +0.124 ns), lvs, opens and every
other check passed. Of the project's checks, the clock tree passed at every
corner (insertion 3.359, 1.762 and 1.163 ns, skew 0.510, 0.257 and 0.164 ns at
ss, tt and ff, macro clock pins arriving 2.825 to 3.421 ns at ss), and so did
the open check. Signal layers found 218 nets on met5 (157 signal, 61 clock),
and the trunk report failed 847 of 1,187 segments (846 on met1 to met3, one
met4 segment 0.47 um from ``net1049`` against 0.6). Scan shift and the checks'
self-tests passed.

The minimum-area shapes came with the reroute round. ``signoff run --only
routing`` on the ECO's database saved before that round (a copy of the stage
run in the working tree at six threads) found only the open. The same round
run in a fresh session on that database, and then filled, passed with no open
and no minimum-area shape. The ECO was therefore split (``8d7fac6``). The
stage saves its routed database, make extracts it and runs the opens check,
each round of open nets is routed in a session of its own
(``flow/eco_opens.tcl``), and fill follows in ``flow/eco_fill.tcl``.

Sign-off of route_3c
--------------------

The ECO repaired the same nine slew and capacitance misses, its detailed route
again left ``clock_spine_2`` open, extraction found it (``6_eco_opens_1.txt``),
the round in a session of its own routed it with no violation, and the
second extraction found no open. Fill followed in its own stage. The stage
took 435 s, the round about 8 minutes.

The sign-off command ran every check in both modes at every corner and gave
**SIGNOFF OPEN** (not signed off). 25 checks passed and none failed. Antenna
(18 nets), clocks (2 of 6,575 pins at 167 ps at tt) and sdc stood open under
their pending rows. Sign-off timing gave setup +0.017 ns and hold +0.123 ns,
power was 104.0 mW on the workload at tt, and the IR drop fed at the met5
strap ends was 0.76% (VPWR) and 0.72% (VGND). Routing (opens, shorts, router
rules), the KLayout deck (SRAMs as black boxes, density not checked) and LVS
were clean. Its figures are recorded in ``runs/signoff.csv``.

The project's checks (``runs/route_3_excerpts.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (checks/clock_tree.tcl, the flow's SPEF)
     - pass at every corner: insertion 3.359, 1.762 and 1.163 ns and skew
       0.510, 0.257 and 0.164 ns at ss, tt and ff, and macro clock pins
       arrive 2.826 to 3.421 ns at ss
   * - opens (checks/spef_opens.py)
     - pass: none of the 43,340 extracted nets open at any corner
   * - signal layers
     - **fail**: 218 nets carry met5 wire, 157 signal nets and 61 clock nets
       below the trunk
   * - trunk report
     - **fail**: 819 of 1,121 trunk segments (818 on met1 to met3 at pin
       access, one met4 segment 0.47 um from ``net1049`` against 0.6). The
       other met4 and met5 segments meet double width and spacing
   * - scan shift, four-state check, bench checkers, floorplan check
     - pass
   * - own checks' bad inputs
     - every one refused for its reason, the new opens case included

Open after route_3
------------------

- Signals on met5, and the worst antenna nets with them. The floorplan has to
  give the nets that cross a macro row a way on met1 to met4 (see the probes
  above).
- The trunk's pin access on met1 to met3, and one met4 segment under the
  double spacing.
- Two clock pins of the combiner c1 read registers at 167 ps at tt.
- The ECO's detailed route opens an untouched NDR net, which the opens round
  closes; the cause inside the router is not known.
- The sdc limit question on the scan ports in functional mode.
