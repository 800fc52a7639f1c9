handoff_1: hand-off views and their checks on the clock-tree database
======================================================================

No routed database was at hand, so ``make handoff`` ran on a copy of the
placed and clock-tree database of the main branch (``4_2_cts``), with
parasitics estimated from placement, at commit 212870f plus the hand-off
scripts:

.. code-block:: text

   make handoff FLOW_BUILD=build/cts_copy HANDOFF_DB=build/cts_copy/trunk_cts.odb HANDOFF_GDS= HANDOFF_SPEF=

The three timing models, the abstract, both netlists and the two SDC files
were written in 2.5 minutes at four threads. The GDS, the three SPEF files and
the trunk report were missing, as expected without routing, and the trunk
report stopped with ``error: none of the 30 trunk nets has a wire``.

The first model of the slow corner was written straight from the long-life
Liberty with the SDC's derates set, and the port timing check refused it at
all 32 judged figures. ``eq_valid`` needed 3.498 ns of setup in flat timing
and 2.829 ns in the model. OpenSTA's ``write_timing_model`` sets every
``set_timing_derate`` aside while it builds the model. With derates reset to
1.0, flat timing gave the model's figure (9.671 ns of slack against 9.671),
which confirmed the cause. The models are now written from run-time Liberty
copies whose cell delays carry the derates of ``func.sdc``
(``flow/derate_lib.tcl``), read with ``-max`` for the late and ``-min`` for
the early analysis. The net derates (1.05 and 0.95) are not carried.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Flat
     - Model before
     - Model after
   * - ``eq_valid`` setup (ns)
     - 3.498
     - 2.829
     - 3.526
   * - ``eq_valid`` hold (ns)
     - 1.636
     - 1.262
     - 1.649
   * - largest difference over the 32 judged figures (ns)
     - 
     - 0.67
     - 0.082 (``dec_last`` clock to output)

All 32 judged figures of each corner lie within the 0.1 ns tolerance, the model
side always slower. The models carry one clock-to-output table, which serves
as the minimum too, so their minimum clock-to-output exceeds the flat one by
0.4 to 3.9 ns (``apb_pslverr``), and the check reports it without judging it.

The pin check found one fault, ``clk on met2, planned met4 fail``. The
floorplan stage places ``clk`` on met2 at the foot of the trunk column, while
the plan has the root enter on met4. Every other pin lies on its planned edge
and layer. The equalizer pins are on met3 at x 0.40 between y 657.22 and
955.06, the decoder pins on met3 between y 791.86 and 995.86 (spine 656.6 to
1,038.14), and the south group on met2 between x 1,233.49 and 1,846.21, within
450 um of the middle (1,681.3).

``make handoff-selftest`` refused both bad inputs: a small abstract with
``apb_psel`` on met1 and ``eq_ready`` on the south edge, and the fast corner's
model compared at the slow corner (``eq_valid`` setup 3.498 flat, 1.041 in the
model). Nothing here ran on extracted parasitics, a GDS or trunk wiring.
