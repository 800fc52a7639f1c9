trunk_26: the trunk stage in the flow
=====================================

The trunk is now routed by a stage of its own (``4_4_trunk``) between the tree
stage and global route. The stage gives the trunk nets alone to the global
router on met4 and met5 and to the detailed router with the clock_trunk rule,
places a diode beside each trunk input over the antenna ratio and routes the
trunk again, re-encodes the wiring as FIXED, extracts it at every corner and
judges every sink of clk and pclk with that extraction over a placement
estimate of the leaf nets. The other nets are then routed around the fixed
trunk, with keep-outs that widen every met4 and met5 trunk shape by the rule's
extra spacing. The trials below ran the stage's scripts (``flow/trunk_grid.tcl``,
``flow/trunk_route.tcl``, ``flow/trunk_diodes.tcl``, ``flow/trunk_fix.py``, then
``flow/extract.tcl`` and ``checks/clock_tree.tcl`` as the make rule does) at
four threads on copies of tree databases. The pin survey and the column trial
have records of their own (trunk_26_pins and trunk_26_columns).

Tree and grid
-------------

Each tree database came from the tree stage of release_2's flow with the
group buffers behind the clock gates placed as noted (the reach is the largest
horizontal distance from a group buffer's column to its registers). The
figures at the global route stage with the pre-route off are from the same
databases.

.. list-table::
   :header-rows: 1

   * - Tree, grid
     - Trunk-only global route overflow (met4, met5)
     - Trunk detailed route, violations at the end of each round
     - Diodes on trunk nets
     - Clock check at ss on the trunk stage's database
   * - route_25's tree, uncut
     - 758 (200, 558)
     - 2,962 after the first iteration, stopped
     - not reached
     - not reached
   * - trunk_25's trial 3 (vertical only), uncut
     - 80 (20, 60)
     - 0, 0, 0 (three iterations each)
     - 20
     - insertion 3.091 ns, skew 0.757 ns (fail, bank 3 clk1 at 2.333 ns
       against registers from 2.658 ns)
   * - reach 60 um, uncut
     - 439 (139, 300)
     - 71 after 20 iterations
     - not reached
     - not reached
   * - reach 60 um, strap cut
     - 138 (29, 109)
     - 0, 0 and a third round (three iterations each)
     - 28 after two rounds
     - see below
   * - reach 80 um, uncut
     - 338 (97, 241)
     - 0 after 17 iterations, then 39 after 20 and 2 after 53 (the router's
       own limit) with the round's 12 diodes
     - not reached
     - insertion 3.264 ns, skew 0.668 ns (fail) on the first round's wiring
   * - reach 80 um, trunk cells on free met4 columns, uncut
     - not read
     - 19 after 20 iterations
     - not reached
     - not reached
   * - reach 80 um, strap cut (the flow's form)
     - 147 (27, 120)
     - 0, 0, 0 (three, four and four iterations)
     - 16
     - insertion 3.178 ns, skew 0.569 ns

The strap cut takes the met5 straps and the grid's vias to met5 out over
x 620 to 880 um and y 370 to 930 um, where the trunk-only global route's met5
overflow lay (x 621 to 869 um, y 373 to 925 um). It cuts 40 strap pieces and
removes 353 vias. With the vias left in place, their met5 pads were 140 of the
742 met5 faults of trunk_25's trial 5 (trunk_26_columns). The cut splits the
west-edge feeds of the straps at y 517.28 and 870.88 um from their east-edge
halves. Its IR drop was not analysed before the stage went into the flow, and
the sign-off IR check of the first full run with it is the first figure.

With a reach of 60 um the leaf nets are shorter, but the branch nets spread
the gain table's demand over more met5 tracks (76 trunk nets across a vertical
cut against 61 with 80 um), and on the uncut grid the detailed route stalled.
With 80 um and the cut, every round cleared in four iterations or fewer, so
the tree stage takes a reach of 80 um. At the global route stage with the
pre-route off, the same tree had two branch nets detoured about 2 mm on met3
and an insertion delay of 3.741 ns at ss. Those nets are trunk nets, which the
trunk stage wires on met4 and met5.

The reach-80 trunk with the cut, trunk stage's database::

    trunk: 257 nets wired, 0 routing violations
    trunk: 0 nets and 0 inputs over the antenna ratio
    trunk: wiring of 257 nets fixed, 16 diodes on trunk nets
    clk ss_100C_1v60 insertion 3.178 ns limit 3.5, latest at register u_symbol_path/u_gain_table/g_rb[4].g_symbol[0].u_entry/value[11]$_DFF_P_/CLK ok
    clk ss_100C_1v60 skew 0.569 ns limit 0.6, latest minus earliest at macro u_soft_path/u_soft_buffer/u_bank3/u_macro/clk1 ok
    clk tt_025C_1v80 insertion 1.658 ns limit 3.5, latest at register u_symbol_path/u_gain_table/g_rb[4].g_symbol[0].u_entry/value[11]$_DFF_P_/CLK ok
    clk tt_025C_1v80 skew 0.312 ns limit 0.6, latest minus earliest at macro u_soft_path/u_soft_buffer/u_bank3/u_macro/clk1 ok
    clk ff_n40C_1v95 insertion 1.104 ns limit 3.5, latest at register u_symbol_path/u_gain_table/g_rb[4].g_symbol[0].u_entry/value[11]$_DFF_P_/CLK ok
    clk ff_n40C_1v95 skew 0.204 ns limit 0.6, latest minus earliest at macro u_soft_path/u_soft_buffer/u_bank3/u_macro/clk1 ok

Bank 3's clk1 (2.609 ns at ss) is the earliest sink and sets the skew, 45 ps
before the earliest register (2.654 ns). It is fed one level up the tree with
two clkbuf_8 on its 550 um run, which route_25 needed when the trunk ran at the
default rule. On the double-width trunk that run is faster than the registers'
paths. It was not changed.

Trunk wiring
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk_25, trial 4
     - trunk_26, reach 80 um, strap cut
   * - trunk nets, all in one piece
     - 256
     - 257
   * - met4, met5 at the double rule
     - 31.7 mm, 12.6 mm
     - 35.2 mm, 15.4 mm
   * - met1, met2, met3
     - 2.7, 4.0, 6.5 mm
     - 3.0, 4.3, 6.4 mm
   * - trunk report, failing lines
     - 4,274 of 7,585 (wire 2,829, stacks 1,445)
     - 4,477 of 8,115 (wire 2,951, stacks 1,526)
   * - width or spacing faults on met4 and met5
     - 0
     - 0
   * - trunk nets over the antenna ratio
     - 7, no diodes
     - 0, with 16 diodes

The stage runs in trial 4's form, with every layer open to the detailed
router at the pins, so the pins still jog on met1 to met3. The held form
(met4 and met5 only, pins reached by via stacks up to met4) did not converge
even with the trunk cells moved to free met4 columns (3,908 violations after
five iterations, 99% of them among the gain table's clock gates, where a gate's
CLK and GCLK stacks stand 1.545 um apart and the router jogs met5 the wrong way,
trunk_26_columns). Of trial 4's 1,200 jogging pins, 639 belong to nets that the
router joined below met4 (trunk_26_pins).

Tool faults met on the way
--------------------------

- The global route stage's antenna repair with the pre-routed trunk in the
  database takes the routing source for a detailed route (GRT-0121) and then
  stopped on an assertion in ``removeWireUsage``, reached from
  ``updateDirtyRoutes`` (route_6, and again on trial 4's trunk). With the trunk
  held as special wiring for the repair, it read the global route, found 960
  and then 95 violations, inserted 2,975 and 246 diodes, and the trunk's 256
  wires were attached again unchanged.
- The tool's antenna repair after the trunk-only detailed route crashed in
  ``addDirtyNet`` from ``updateDirtyPAData``, and a second global route in the
  same session crashed in ``findNets``. The stage therefore places its diodes
  by its own step and routes the trunk again in a new session.
- ``read_spef`` of the trunk's extraction over the global route's estimate
  takes away the estimate of every other net: a data net's wire capacitance
  (``llr_data[14]``) went from 11.4 fF to none. An estimate after the SPEF
  replaces the trunk's extraction again (``clock_delay_27_buffer/A`` at 1.312 ns
  at ss against 1.210 ns with the SPEF). The global route stage therefore times
  the trunk by the global router's own estimate, and the later stages by the
  full extraction.
- ``dbWireDecoder::getRect`` has no binding for its outputs, so the FIXED copy of
  a wire reads a patch's offsets from the wire's data.

Not done
--------

The trunk stage's clock check uses a placement estimate of the leaf nets, and
its margin at ss (31 ps of skew) is smaller than at any earlier stage. No IR
drop analysis of the cut grid ran before the stage went into the flow, the
pins are not on free met4 columns in the flow, and the held form stays open.
