trunk_26_columns: trunk pins on their own met4 columns
======================================================

trunk_25's trial 5 held the detailed router to met4 and met5 on the trunk
alone and drew no wire below met4, but did not converge. This run found the
causes of its faults and placed the trunk cells so that every trunk pin has a
met4 column of its own (``scripts/trunk_trial/pin_columns.tcl``). The inputs
are trunk_25's trial 4 and 5 inputs (the tree database with the trunk cells
locked, 256 trunk nets, 1,225 pins), copied to a scratch folder. Every figure
below comes from the databases and logs of that folder. All runs used four
threads.

Trial 5 again
-------------

Trial 5 left no routed database, so its detailed route was run again on its
global route for two iterations (``DRT_ITER=1``, which the script passes as
``-droute_end_iter``; the router counts from iteration 0). It reproduced
trial 5's figures::

    [INFO DRT-0199]   Number of violations = 5100.
    Viol/Layer        met3   met4   via4   met5
    Cut Spacing          0      0     11      0
    Metal Spacing       11   1960      0    530
    Short                0   2375      1    212

``scripts/trunk_trial/drc_causes.py`` sorts the markers of the router's
report by the shapes they touch. Of the 742 met5 faults, 723 lie in the
strap cut over the gain table (x 560 to 1,000 um, y 280 to 1,020 um), in the
clock gate cluster at x 740 to 870 um, y 490 to 760 um.

.. list-table::
   :header-rows: 1

   * - Shapes at a met5 marker
     - Spacing
     - Short
   * - trunk wire and a vertical (non-preferred) 3.2 um met5 jog of another
       trunk net
     - 285
     - 144
   * - grid via's met5 pad left without its strap by the cut
     - 94
     - 46
   * - two trunk wires on adjacent met5 tracks (0.2 um gap)
     - 57
     - 1
   * - one trunk net (a jog beside its own wire)
     - 60
     - 0
   * - trunk and trunk, other (via4 pads, crossings)
     - 28
     - 12
   * - met5 strap, outside the cut
     - 6
     - 9

The strap cut of ``global_route.tcl`` destroyed only the met5 wires of the
straps, so the 660 grid vias to met5 inside the cut kept their met5 pads, and
140 faults are with those pads. No marker involves a generated via of the
rule. The rule lists no vias, so the router used the stock ``M4M5_PR``
(1.42 um met5 pad, under the 3.2 um wire). Most of the rest are the router's
wrong-way met5 jogs among the clock gates.

The met4 shorts were sampled by the trunk pins next to them. Of 2,375, 313
are with met4 straps (288 with a trunk pin within 3 um) and 200 are between
two trunk pins within 3 um. Those pairs are 1.54 um apart in x and 0.36 um in
y (medians), and 43 are closer than the rule's 1.2 um. The most common pair,
72 markers, is the CLK and GCLK pins of one clock gate (``sdlclkp_2``, 1.545
um apart). The others are stacks against a wire of another trunk net passing
the pin (1,068) and met4 wire against met4 wire (794). Of the router's stacks
at trunk pins, 329 of 1,152 lay within the rule's spacing of another net's
stack and 235 within it of a met4 strap.

Pin columns
-----------

A stack needs a met4 column (track) that is 1.7 um from a strap's centre
(half the 1.6 um strap, the rule's 0.6 um spacing, half the 0.6 um wire) and
at least two 0.92 um pitches from the column of any other trunk net's pin
within three rows (the rule's width and spacing, 1.2 um). The A pin of
``clkbuf_16`` (0.085 to 0.40 um in the cell) never contains a met4 track,
because the sites are 0.46 um and the tracks lie on odd multiples of it. Its
stack is therefore counted with the met4 jog to the nearest track. Wide pins
(the X of ``clkbuf_16``) have several columns, and one free column is enough.

``pin_columns.tcl`` assigns columns, narrow pins first, and moves each cell
with a pin that has no free column to the nearest legal position (whole
sites, up to 24 sideways and three rows up or down, free of taps, fixed
buffers, macros and hard blockages) where all its pins have one. The moved
cells stay locked, ``detailed_placement`` moves the other cells around them,
and ``check_placement -verbose`` reported no violation::

    columns: before: 380 pins without a free column (strap 240, pin 140) on 358 cells
    columns: after pass 2 (2 moves): 26 pins without a free column (pin 16, strap 10) on 20 cells
    columns: 337 cells moved (89 of them to another row), median 2.30 um, largest 18.28 um (dx + dy)
    columns: 971 of 971 trunk cells locked

Seventeen cells moved more than 10 um. The legalizer then displaced other
cells by at most 30.6 um (5,946 um in all) and raised the HPWL by 0.2%. Of the
26 pins still without a column, 17 are in the spine's chains of delay buffers
(``clkbuf_4`` stacked at one x in successive rows, y 846 to 855 um) and 9 are
among the clock gates of the gain table. A wider search (40 sites, four rows)
left 19 pins but moved cells up to 23.8 um, and was not routed.

Route on the moved placement
----------------------------

Trial 4's global route on the moved placement had an overflow of 18
(met4 6, met5 12) against trial 4's 26, in 39 s. The detailed route then ran
in trial 5's form for five iterations, first with the strap cut as in trial 5
and then with the grid vias removed from the cut (below). The total
violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Trial 5 (rerun)
     - Pin columns
     - Pin columns, grid vias removed
   * - 0
     - 5,129
     - 4,878
     - 4,540
   * - 1
     - 5,100
     - 4,709
     - 4,338
   * - 2
     - 5,376 (trial 5's own log)
     - 4,948
     - 4,038
   * - 3
     - not run
     - 4,877
     - 3,925
   * - 4
     - not run
     - 4,827
     - 3,908

After each route's last iteration:

.. list-table::
   :header-rows: 1

   * - Violation
     - Trial 5 (rerun), iteration 1
     - Pin columns, iteration 4
     - Grid vias removed, iteration 4
   * - met4 short
     - 2,375
     - 2,117
     - 1,971
   * - met4 spacing
     - 1,960
     - 1,654
     - 1,515
   * - met5 spacing
     - 530
     - 745
     - 348
   * - met5 short
     - 212
     - 292
     - 61
   * - via4 cut spacing, short
     - 11, 1
     - 9, 1
     - 3, 1
   * - met3 spacing (stack landings)
     - 11
     - 4
     - 9
   * - recheck
     - 0
     - 5
     - 0

No trunk wire lies on met1 to met3 in any of the three routes (0 um on those
layers, and no wire segment there in the databases). Only the stacks' vias
and landings are there. No route converged, so the antenna check that the
script runs (11, 12 and 13 nets) is not a judgement of the trunk.

Where the faults lie, and what the stacks touch, from each route's report and
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5 (rerun), iteration 1
     - Pin columns, iteration 4
     - Grid vias removed, iteration 4
   * - met4 markers outside the gain table
     - 285
     - 40
     - 25
   * - met5 markers outside the gain table
     - 19
     - 0
     - 0
   * - met4 markers in the gain table
     - 4,050
     - 3,734
     - 3,461
   * - met5 markers in the gain table
     - 723
     - 1,039
     - 409
   * - met5 markers at grid via pads
     - 140
     - 151
     - 0
   * - met4 shorts with straps
     - 313
     - 34
     - 14
   * - stacks within the rule's spacing of another net's stack
     - 329 of 1,152
     - 128 of 1,163
     - 110 of 1,150
   * - stacks within the rule's spacing of a met4 strap
     - 235
     - 20
     - 19

Outside the gain table the columns nearly clear the trunk (25 markers left),
and the met4 shorts with straps fall from 313 to 14. In the gain table's clock gate
cluster the router still does not converge, and 99% of the last route's 3,908
markers lie there. Its stacks there do not always take the free column (74
shorts are still CLK against GCLK of one gate, 1.545 um apart), 1,826 met4
shorts are stacks or wires against another trunk net's wire, and most of the
409 met5 faults are wrong-way met5 jogs (227 spacing, 57 shorts).

Grid vias under the strap cut
-----------------------------

``global_route.tcl`` now removes the grid vias to met5 inside the cut together
with the strap wires (660 vias). The met4 straps there stay joined to met5
outside the cut. The global route did not change (overflow 18), and the met5
markers after five iterations fell from 1,039 to 409, none of them at a grid
via.

Not done
--------

- The tree was not timed after the moves (clock slew at tt, skew and
  insertion over every sink), and the moved cells' leaf nets were not
  estimated.
- No route converged, so the trunk report, the trunk's antenna check on a
  finished route and its extraction were not run.
- The gain table's cluster was not changed. The clock structure that bounds
  each leaf net's reach and spreads the group buffers along x is the next
  step there.
- No setting was found that keeps the detailed router off wrong-way met5.
- The removal of the grid vias is a power grid change, and static IR drop
  was not analysed with it.

Commands
--------

From the worktree root, with ``DIR`` holding ``4_3_trunk.odb``,
``trunk_nets.txt`` and ``sram_lift``::

    FLOW_BUILD=DIR LONGLIFE_DIR=build/longlife \
      openroad -no_init -no_splash -exit -threads 4 scripts/trunk_trial/pin_columns.tcl
    FLOW_BUILD=DIR LONGLIFE_DIR=build/longlife TRUNK_MACRO_MET4=1 TRUNK_NO_NDR=1 \
      TRUNK_ADJUST="met4 0.5 met5 0.5" TRUNK_FREE_MET5="560 280 1000 1020" \
      openroad -no_init -no_splash -exit -threads 4 scripts/trunk_trial/global_route.tcl
    FLOW_BUILD=DIR LONGLIFE_DIR=build/longlife DRT_LAYERS=met4-met5 \
      DRT_ARGS="-via_access_layer met4" DRT_ITER=4 \
      openroad -no_init -no_splash -exit -threads 4 scripts/trunk_trial/detailed_route.tcl
    TRUNK_FREE_MET5="560 280 1000 1020" openroad -python -no_splash -exit \
      scripts/trunk_trial/drc_causes.py DIR

The route without the via removal used ``global_route.tcl`` as of
``53dbe62``. The pin columns took 33 s (27 s of search), the global route 42 s
(50 s with the via removal), and the five iterations of the detailed route
1,555 s and 1,423 s. An earlier two-iteration route with the vias removed
(641 s) gave the same first two iterations. The rerun of trial 5 took 593 s.
