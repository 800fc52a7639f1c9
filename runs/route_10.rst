route_10: make signoff with the gates' clkbuf_16 groups
=======================================================

route_10 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a
fresh clone of commit ``368f82c`` beside the locked limits, with an empty
build folder. It carries the two fixes of route_9, both in the tree stage.
The supplies of the tree's cells are tied before the trunk stage makes them
dont_touch, and each clock gate's registers are split into groups of at most
8 within 300 um, each driven by a clkbuf_16 beside the gate. Every stage ran
to the end (synthesis 56 s, placement 479 s, tree 86 s, global route 210 s,
route 2,711 s, ECO 43 s), and so did the hand-off views (handoff_2), every
project check and the sign-off command.

The sign-off command failed on one check::

    FAIL  clocks       14 of 16 items passed, 484 s
            fail slew/func/tt_025C_1v80: 213.79 ps (at most 150),
            u_symbol_path/u_gain_table/g_rb[1].g_symbol[7].u_entry/value[3]$_DFF_P_/CLK;
            107 of 6575 pins over
            fail slew/shift/tt_025C_1v80: (the same in shift mode)
    PASS  drc          3 of 3 items passed, 1737 s
    SIGNOFF FAIL nakhodka_drm (not signed off): 28 passed; failed: clocks

Grid and ir, which failed in route_9, passed, so the supply fix holds. The
clock slew at tt improved from 1,130 pins over 150 ps (241.49 ps) to 107
(213.79 ps) but still fails. A timing run at tt on the routed database with
its SPEF finds 101 ``clk`` pins over 150 ps, 100 gain-table registers behind
clock gates and one SRAM clock pin (bank 3 clk1, 193 ps). The worst net,
``clock_gated_58_1``, has its clkbuf_16 at (646, 627) beside the gate and 8
registers at x 811 to 855 um and y 627 to 774 um, so it carries 0.15 pF of
wire and 0.17 pF in all. The output transition of the buffer itself at that
load is 0.183 ns at tt, and the wire adds the rest. The tree stage judged the
groups on placement parasitics, which showed 1 register clock pin over 150 ps.
Buffers at the groups' centres would shorten these nets but leave the
sdlclkp_2 gate driving the wire to them, which put gated registers up to 0.7
ns late at ss in a trial of the tree stage (route_9's record).

The project's clock check fails on insertion delay at ss:

.. code-block:: text

   clk ss_100C_1v60 insertion 3.642 ns limit 3.5, latest at u_symbol_path/u_gain_table/g_rb[4].g_symbol[6].u_entry/value[4]$_DFF_P_/CLK fail
   clk ss_100C_1v60 skew 0.596 ns limit 0.6, latest minus earliest at u_symbol_path/u_combiner/u_c1/read_data[31]$_DFF_P_/CLK ok

The tree stage's alignment, judged on placement parasitics, put two clkbuf_4
stages ahead of the gates' tap (``clock_delay_33`` and ``clock_delay_32``),
as in route_9. With the gates' registers now in groups driven from beside
the gate, that tap ended above the alignment target (latest register
3.701 ns against 3.625 ns at placement parasitics, 3.481 ns in route_9). On
route_10's routed database at ss the gated registers arrive 3.316 to
3.642 ns, and every other tap's latest register 3.208 to 3.465 ns, so the
gated branch alone sets the insertion delay and the skew. One stage fewer on
the gates' tap, or an alignment against the routed tree, has not been run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_9 (``cd5c276``)
     - route_10 (``368f82c``)
   * - verdict
     - FAIL: grid, ir, clocks
     - FAIL: clocks
   * - setup / hold slack, sign-off timing
     - +0.188 / +0.127 ns
     - +0.447 / +0.104 ns
   * - skew at ss / tt / ff (``checks/clock_tree.tcl``)
     - 0.394 / 0.198 / 0.133 ns
     - 0.596 / 0.288 / 0.185 ns
   * - insertion delay at ss / tt / ff
     - 3.441 / 1.840 / 1.214 ns
     - 3.642 / 1.924 / 1.261 ns
   * - clock slew at tt, register pins over 150 ps
     - 1,130 (worst 241.49 ps)
     - 107 (worst 213.79 ps)
   * - supply pins on no net
     - 2,032
     - 0
   * - hold buffers at the tree stage
     - 154
     - 362
   * - antenna nets after each detailed route
     - 44, 5, 2, 0
     - 37, 5, 0
   * - diodes in the final database
     - 3,643
     - 3,442
   * - trunk nets, failing lines of the trunk report
     - 178, 2,589 (2,135 wire segments, 454 of 1,814 via stacks)
     - 178, 3,210 (2,696 wire segments, 514 of 2,159 via stacks)
   * - nets outside the trunk with met5 wire, opens
     - 0, 0
     - 0, 0
   * - power on the workload at tt
     - 103.9 mW
     - 103.9 mW
   * - static IR drop
     - not measured (error)
     - 0.677% (12.2 mV) VPWR, 0.667% (12 mV) VGND

The project's checks passed except the clock check (insertion delay at ss)
and the trunk report, and the ECO stage again found nothing to repair. DRC
and LVS passed with the SRAMs as black boxes. The sign-off command also
prints a clock skew figure of 0.721 ns, which it does not judge and which
is not the spread over register clock pins that the project's check takes. The
figures are in ``runs/route_10_excerpts.txt`` and ``runs/signoff.csv``, and
the layout picture is ``runs/route_10.png``.
