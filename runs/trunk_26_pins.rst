trunk_26_pins: why trial 4's trunk pins leave their stacks
===========================================================

trunk_25's trial 4 reached every trunk pin with no violation but left 13.3 mm
of trunk wiring on met1 to met3. ``scripts/trunk_trial/pin_jogs.py`` reads
trial 4's trunk-only detailed route (``4_4_trunk_routed.odb``, the 256 nets of
its ``trunk_nets.txt``) and tabulates every trunk pin: the 1,225 instance pins
and the ports ``clk`` and ``pclk``. Nothing was rerouted and no database was
written. The command, run from the repository's root on a folder DIR holding
copies of trial 4's files, took 5.2 s (one Python thread, 229 MB)::

    openroad -python -no_init -no_splash -exit -threads 2 scripts/trunk_trial/pin_jogs.py \
      DIR/4_4_trunk_routed.odb DIR/trunk_nets.txt build/longlife/trunk_rule.tcl DIR/pin_jogs.tsv 20

How a pin is judged
-------------------

A net's shapes below met4 are joined where they touch on one layer, with the
pin's own shapes, and the piece that holds a pin is the wire attributed to it.
A piece held by several pins of one net is shared out equally among them, and
a piece that holds no pin is kept apart. The pin's stack is the vias that touch
the pin and each other. A pin is a straight stack when that stack reaches met4
and every met1 to met3 shape of its piece lies in the stack's footprint, which
is the trunk report's: the landings stretched along the preferred direction by
the minimum area. A pin's x is its lowest via.

The neighbourhood is judged at the met4 rule (0.6 um width, 0.6 um spacing).
A double-width column at the pin's x is near a strap when it would come
closer than 0.6 um to a VPWR or VGND met4 stripe (the pin within 0.9 um of
the stripe's edge), and under it when the pin lies inside the stripe. It is
crowded by a trunk pin of another net whose x is less than 1.2 um away, and
by a met4 shape of another trunk net within 0.9 um, each within 20 um in y.
Pins of the pin's own net are never counted. No met4 track lies over a
clkbuf_16 input (its li1 pin spans 0.085 to 0.400 um of a cell placed on the
0.46 um site grid, and the tracks sit on odd multiples of 0.46 um), so a
stack takes the nearest track through a 0.23 um step in its met3 landing. The
pin's access area is therefore its pin shape widened by half the met4 pitch
(0.46 um), and a track there is free when no strap, pin or wire of the checks
above holds it.

The gain table is the box of its entries (``g_rb`` instances), x 617.78 to
944.84 um and y 505.92 to 837.76 um. The box of every instance under
``u_symbol_path/u_gain_table`` reaches x 275.54 to 1,846.90 um through repair
buffers and the ``read_gain`` flops, so it was not used. The spine is y 511.89
to 1,179.95 um outside that box, and the channels lie between the macros of a
row (or west of it) below or above the spine.

Results
-------

Of 1,227 trunk pins, 27 are straight stacks (the two met4 ports and 25
clkbuf_16 pins) and 1,200 jog.

.. list-table::
   :header-rows: 1

   * - Region
     - Straight
     - Jog
   * - gain table
     - 3
     - 745
   * - spine
     - 19
     - 415
   * - channels
     - 5
     - 37
   * - SRAM clock feed (``clock_sram_12``)
     - 0
     - 2
   * - other (``clock_gated_35_0_buffer/A``, above C0)
     - 0
     - 1

.. list-table::
   :header-rows: 1

   * - Cell and pin
     - Straight
     - Jog
   * - clkbuf_16 load
     - 19
     - 817
   * - clkbuf_16 driver
     - 6
     - 135
   * - sdlclkp_2 load (CLK)
     - 0
     - 84
   * - sdlclkp_2 driver (GCLK)
     - 0
     - 84
   * - clkbuf_4 load and driver
     - 0
     - 28 and 28
   * - inverters (inv_6, inv_16, clkinv_4, clkinv_8, clkinv_16, bufinv_16)
     - 0
     - 21
   * - clkbuf_8 load and driver
     - 0
     - 2 and 1
   * - port (driver)
     - 2
     - 0

Each jog is given the first cause that applies, in the order of the table.
"Below met4" is a pin whose piece never reaches met4, because its net was
routed wholly on met1 to met3. 107 of the 256 nets have no met4 or met5
shape at all: 75 are driven by a clock gate's GCLK, 28 by a clkbuf_4 and 4
by a clkbuf_16. "Joined" is a pin whose piece it shares
with other pins of its net before rising. "Own cell" is a pin of another
trunk net on the same cell within 1.2 um.

.. list-table::
   :header-rows: 1

   * - Cause (y window 20 um)
     - Jogs
     - met1 um
     - met2 um
     - met3 um
     - Jogs at a 5 um window
   * - below met4
     - 233
     - 665.1
     - 726.9
     - 23.0
     - 233
   * - joined to own net's pins
     - 406
     - 1,914.3
     - 2,030.2
     - 1,502.4
     - 406
   * - under or near a met4 strap
     - 125
     - 50.6
     - 237.3
     - 1,065.8
     - 125
   * - another trunk pin on the same cell
     - 7
     - 0.0
     - 12.4
     - 13.1
     - 7
   * - another trunk pin
     - 199
     - 65.7
     - 448.9
     - 1,412.1
     - 57
   * - another trunk net's met4 wire
     - 31
     - 2.3
     - 101.3
     - 137.8
     - 109
   * - none of these
     - 199
     - 7.8
     - 446.8
     - 1,103.9
     - 263

Taken alone rather than in order, the conditions split jogs and straight
stacks as follows (20 um window). Every pin under a strap (119) or near one
(136) jogged. Crowding by another trunk pin marks 638 jogs and 4 straight
stacks, and a nearby trunk wire 616 and 3. A free track lies in the access
area of 315 jogs and 23 straight stacks, so a free column did not by itself
keep a pin straight.

Of the 561 jogs whose wiring serves that pin alone and reaches met4, 106 rise
on the nearest track (232.0 um of met2, 112.7 um of met3). The root buffer's
input is one: its met2 runs 2.55 um along the column before via2, with no
blocker found. The other 455 move to a column farther than 0.46 um (126.4,
1,014.7 and 3,620.0 um on met1 to met3). In the gain table the leading causes
are the routing of short nets below met4 (177) and joined pins (303), then
other trunk pins (186). In the spine, 155 of 415 jogs have none of the
measured causes.

Attribution against the router's totals
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Jogs, um
     - Straight stacks, um
     - Pieces with no pin, um
     - Sum, um
     - Router (trunk_25), um
   * - met1
     - 2,705.8
     - 0.0
     - 0.0
     - 2,705.8
     - 2,705
   * - met2
     - 4,003.8
     - 4.2
     - 11.6
     - 4,019.6
     - 4,019
   * - met3
     - 5,258.0
     - 5.8
     - 1,266.6
     - 6,530.4
     - 6,530

Centreline lengths of the database's segments add up to the router's totals
to within its rounding to 1 um. The pin jogs take all of met1 and all but 16
um of met2. Of met3, 1,266.6 um (19%) lies in 70 pieces that hold no pin, so
they connect met4 or met5 wiring among themselves. They are not jogs at a pin
and are a second source of fail(wire) lines in the trunk report. No wire lies
on li1.

Not measured
------------

The trunk-wire crowding is read from the routed result, so a wire may sit
beside a pin because that pin had already jogged away. The 20 um window is
a choice, and the 5 um column of the cause table shows that the split between
pin and wire crowding depends on it. The router's guides and costs were not
read, so why it joined pins or left a free column (the 199 jogs of "none")
is not known. Only trial 4's database was read, and no route was rerun with
cells moved, with the lower layers closed to the short nets or with guides
cut to the stacks.
