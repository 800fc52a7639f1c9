route_27: the event crossing's mend, the clock-net transition check and the shift constraints
==============================================================================================

``make signoff TRUNK_PREROUTE=0 SIGNOFF_ARGS=--record`` at eight threads in
a fresh clone of ``80d9bfc`` beside the locked limits, with an empty build
folder, beside route_28 on the same machine. The clone took the later
commits of main as they landed: ``604bd45`` (global route stage) before its
global route stage, and up to ``c95706c`` (the clock check's null-net
mend, the bench's new cases and latency measure, the shift constraints'
final form and the pending rows) before its project checks and sign-off
run. No stage before the checks had its inputs changed by those commits.
The trunk was left to the routers, with the tree of release 1.1
(``d771155``), because the trunk stage did not complete a run.

The sign-off command ended::

    SIGNOFF FAIL nakhodka_drm (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended ``signoff: 11 passed, 3 failed`` (clock check,
trunk report and the sign-off command). ``route_27_excerpts.txt`` holds the
command's line for each check, the clock check, the opens, the trunk report
and the ECO (``scripts/run_excerpts.sh``), and ``route_27.png`` is its
``6_final.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - synthesis, floorplan, power grid, placement
     - 49 s, 2 s, 10 s, 415 s
     -
   * - scan, tree, trunk list
     - 20 s, 69 s, 2 s
     - 264 trunk nets
   * - global route
     - 229 s
     - setup -1.437 ns at ss before repair and +0.113 after, hold +0.034
       ns at ff; 228 SRAM input drivers, 0 resized and 17 moved by the
       repair's detailed placement
   * - route
     - 6,813 s
     - antenna rounds on 26 and then fewer nets, 109 and 25 diodes
   * - ECO
     - 102 s
     - one buf_4 resized, 2 nets rerouted with 43,597 held, 0 trunk nets
       changed

Causes of the misses
--------------------

**pclk skew and clock slew at tt.** The sign-off clocks check failed::

    fail slew/func/tt_025C_1v80: 275.25 ps (at most 150), u_desc_fifo/words[31]$_DFFE_PP_/CLK; 3 of 6575 pins over

and the clock check gave ``pclk ss_100C_1v60 skew 0.613 ns limit 0.6``
with ``u_desc_fifo/words[31]`` the earliest sink. The tree builder hung that
register on ``clkbuf_2_1_0_clock_apb_root``'s net beside the leaf buffers
that the net feeds, so it arrives one level early (1.454 ns against 2.025
ns for a register behind ``clkbuf_leaf_24``) on a long branch net. The ECO
stage now moves such a register to the nearest leaf buffer of its tree
(``6782933``, eco_27 below). In a what-if on the final database with its
SPEF the move took pclk's skew at ss to 0.293 ns.

**Clock-net transition at ss.** The new check held every pin of both clock
networks to 0.5 ns::

    clk ss_100C_1v60 transition 0.569 ns limit 0.5, worst of 8410 network pins at clock_delay_21_buffer/A, 28 over fail

All 28 pins lie on ``clock_spine_1``, the middle third of the spine, which
the tree stage drives with a clkbuf_8 so that its taps arrive level with the
outer thirds. The net carries four delay buffers, two taps and seven route
diodes over 960 um (0.214 pF). With a clkbuf_16 in the what-if the pins fell
to 0.342 ns, but the middle taps came 0.23 ns earlier and clk's skew at ss
rose to 0.789 ns. The spine needs rebalancing in the tree stage, and the
miss stays in ``signoff/pending``. At tt (0.350 ns) and ff (0.262 ns) every
pin passed, and pclk passed at every corner (0.468 ns at ss).

**Block latency.** The bench now counts from the block's last RE, and the
goal failed at -17 (537 cycles in ``latency_short_block``), listed in
``signoff/pending``.

**Trunk report.** 7,199 of 10,455 lines failed over 264 trunk nets (4,997
``fail(wire)``, 2,199 ``fail(area)``, 1 landing and 2 ``fail(spacing)``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views and their self-test, four-state check, checkers,
       floorplan check (placed and final), opens at every corner (0 of
       43,598 nets), signal layers, scan shift (eight chains), self-tests
       with the new transition case
     - passed
   * - clock check
     - failed: ``clk`` 3.439 and 0.548 ns at ss, transition 0.569 ns (28
       pins over); 1.807, 0.272 and 0.350 ns at tt; 1.198, 0.189 and 0.262
       ns at ff; ``pclk`` 2.203 and 0.613 ns at ss (over), transition 0.468
   * - trunk report
     - failed, 7,199 of 10,455 lines
   * - sign-off command
     - failed on clocks (275 ps at tt at ``words[31]``), goals open
       (latency), every other check passed

Shift mode is timed with the scan links in it for the first time: slack
passed in both modes at every corner, and on the tree stage's database the
link from ``scan_lockup_3`` into the first pclk flop had +21.6 ns of hold at
ss, and the last pclk flop to ``scan_out[3]`` +0.66 ns (placement estimate).

The sign-off command's figures: setup slack +0.065 ns at ss, hold +0.084 ns
at ff and +0.363 ns at ss, IR drop 0.681% (12.3 mV), 104.6 mW, 456,006 um2
of cells, DRC (1,086 s), LVS, antenna, routing, gate-level simulation,
coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20)
passed, crossings 11 of 11.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_25 (``a44ebe6``)
     - route_27 (``c95706c``)
   * - setup at ss, hold at ff
     - +0.393, +0.078 ns
     - +0.065, +0.084 ns
   * - clk insertion and skew at ss over every sink
     - 3.421, 0.569 ns
     - 3.439, 0.548 ns
   * - pclk skew at ss
     - 0.291 ns
     - 0.613 ns (over)
   * - clock-net transition at ss
     - not checked
     - 0.569 ns clk (over), 0.468 ns pclk
   * - clock slew at tt (sign-off)
     - 133 ps
     - 275 ps at ``words[31]`` (over)
   * - worst block latency from the last RE
     - 41 counted from the later start
     - 537 (over)
   * - trunk report
     - 7,119 failing lines
     - 7,199 of 10,455
   * - route stage
     - 6,617 s
     - 6,813 s

ECO again: eco_27
-----------------

eco_27 is ``make signoff SIGNOFF_ARGS=--record`` in a clone of ``d2825b0``
on a copy of route_27's build, in which ``make eco`` had run the ECO stage
again with the first form of the branch-net move (``6782933``). The stages
before the ECO had the same inputs and were not run again. The first attempt
of the held detailed route ended after 16 iterations with 4 violations
against held nets, and the second, with those nets released, routed clean::

    eco: u_desc_fifo/words\[31\]$_DFFE_PP_ moved from clknet_2_1_0_clock_apb_root to clknet_leaf_10_clock_apb_root, 37.1 um away
    eco: 13 nets rerouted
    nets before 43599, new 0, unchanged 43588, changed as logged 11, changed outside the logged nets 0
    trunk nets 264, changed 0

pclk's skew at ss fell to 0.182 ns (0.107 at tt, 0.067 at ff), but the
sign-off command ended::

    SIGNOFF FAIL nakhodka_drm (not signed off): 25 passed; failed: routing, drc, clocks; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The nearest leaf net took the register 37 um away and reached 151.43 ps at
tt at ``u_apb_regs/desc0[6]`` (2 pins over 150). One rerouted net,
``net8235``, ended under the 0.14 um met1 spacing from the held
``u_desc_fifo/net7161`` at (1318.50, 441.83) um, which the routing check and the DRC deck
both found (``m1.2``) while the router had reported no violation. The router
reads held nets as special wiring. The ECO stage now takes the leaf with the
fewest loads within 100 um and checks the rerouted nets' area again with
``drt::check_drc`` once every net is ordinary wiring again (``7cc97fc``,
whose check found that fault on eco_27's database).

eco_27b
-------

eco_27b is ``make signoff SIGNOFF_ARGS=--record`` in a clone of ``7c450c6``
on another copy of route_27's build, in which ``make eco`` at eight threads
had run the ECO stage in its new form. The first attempt ended after 16
iterations with violations against one held net, and the second routed
clean::

    eco: u_desc_fifo/words\[31\]$_DFFE_PP_ moved from clknet_2_1_0_clock_apb_root to clknet_leaf_7_clock_apb_root, 90.8 um away
    eco: 0 faults in the rerouted nets' area, 0 above li1 on a rerouted net
    nets before 43599, new 0, unchanged 43590, changed as logged 9, changed outside the logged nets 0
    trunk nets 264, changed 0

The sign-off command ended::

    SIGNOFF FAIL nakhodka_drm (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, levels, faults, record

with routing and DRC clean. The clock slew at tt failed at 151.43 ps on two
pins of ``clknet_leaf_2_clock_apb_root``, which were already over in
route_27 behind ``words[31]``. That leaf's dummy load, ``clkload17``, stands
227 um from its driver on the spine's south edge, and every dummy load of
the APB tree stands 34 to 232 um from its leaf buffer. The miss is in
``signoff/pending``. The clock check failed only on the clock-net
transition at ss (pclk skew 0.181 ns at ss), and the trunk report failed as
in route_27. ``eco_27b_excerpts.txt`` holds its excerpts and ``eco_27b.png``
its ``6_final.png``. A second pass of the sign-off command alone on the same
build at ``6579966``, with the clock slew row in ``signoff/pending``, ended::

    SIGNOFF OPEN nakhodka_drm (not signed off): 28 passed; open: clocks, goals; not applicable: frozen, rebuilt, levels, faults

with the record check at 27 of 27 against eco_27b's ``runs/signoff.csv``.

eco_27c, a trial on a third copy of route_27's build and not committed, also
moved the 13 APB dummy loads over 50 um from their drivers beside them. The
ECO stage stopped in all three attempts on pins without access and made no
database::

    eco: 15 cells new, resized or moved: u_desc_fifo/words\[31\]$_DFFE_PP_ sky130_fd_sc_hd__sedfxbp_1, ...
    eco: clkbuf_leaf_8_clock_apb_root/X has no access point; recorded for the next attempt
    Error: eco.tcl, 451 eco: detailed route stopped: DRT-1231

The dummy loads need placing at the tree stage.

.. list-table:: route_27 against eco_27b
   :header-rows: 1

   * - Figure
     - route_27
     - eco_27b
   * - sign-off command
     - SIGNOFF FAIL (clocks), goals open
     - SIGNOFF FAIL (clocks), goals open; SIGNOFF OPEN on the second pass
   * - clock slew at tt
     - 275.25 ps at ``words[31]``, 3 pins over
     - 151.43 ps at ``desc0[6]``, 2 pins over
   * - pclk skew and insertion at ss
     - 0.613 ns (over), 2.203 ns
     - 0.181 ns, 2.081 ns
   * - clk transition at ss
     - 0.569 ns (over)
     - 0.569 ns (over)
   * - ECO
     - one buffer resized, 2 nets rerouted
     - also one register moved off a branch net, 10 nets rerouted, 0
       trunk and 0 unlogged nets changed
   * - routing check, DRC
     - clean
     - clean (eco_27: one met1 spacing fault)
   * - setup at ss, hold at ff
     - +0.065, +0.084 ns
     - +0.065, +0.084 ns

Not run: the trunk stage (``TRUNK_PREROUTE=0``), a release run.
