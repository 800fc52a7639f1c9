route_16: the route stage again with the tie cells' padding taken off the last check
====================================================================================

route_16 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone of commit ``b4fc98d`` beside the locked limits, with
route_15's build folder copied in up to the global route stage. Every stage
before the route stage has the same inputs in ``c618d96`` and ``b4fc98d``, so
make kept them and started at the route stage, which ran at 14 threads to
save time. It is therefore not a release run, and its figures would not
repeat at the flow's default of eight threads.

The detailed route ended clean after 32 minutes. The antenna rounds found
69, 9, 3 and 3 nets over the ratio (479, 77, 24 and 34 diodes) and none after
the fourth, the same sequence as route_14's at eight threads. With the tie
cells' padding taken off, the last placement check passed after the filler
placement (329,699 fillers), and the stage saved ``5_route.odb`` after
5,261 s::

    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 329699 filler instances.
    Design area 2700724 um^2 48% utilization.

So the fix of ``b4fc98d`` holds on this database. The ECO stage had started
its first attempt when the session ended, which stopped the run. No ECO,
final stage, hand-off view, project check or sign-off figure exists for it,
and its routed clock arrivals were not probed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_14 (``e033cb9`` and ``c618d96``, 8 threads)
     - route_16 (``b4fc98d``, 14 threads)
   * - detailed route
     - clean
     - clean, 32 minutes
   * - nets over the antenna ratio before each round
     - 69, 9, 3, 3, then none
     - 69, 9, 3, 3, then none
   * - last placement check
     - failed, a diode beside ``u_bank1/u_macro_8312`` (DPL-0033)
     - passed
   * - ``5_route.odb``
     - not saved
     - saved after 5,261 s

The picture ``route_16.png`` is the routed database before the ECO, drawn
by ``flow/layout_image.py`` from a DEF written out of ``5_route.odb``. The run
can be taken up from that saved stage with ``make signoff`` in the same
clone and build folder, which starts at the ECO stage.

The ECO, taken up in the next session
-------------------------------------

The run was taken up with ``make signoff NUM_CORES=6 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in the same clone and build folder (six threads,
beside route_18). The ECO's extraction read setup +0.414 ns at ss and hold
+0.097 ns at ff (the flow's derates, see ``hold_trace.rst``), with 73 slew or
capacitance violations, and resized or added nine cells in the gain table
and one in the ingress. Its first attempt stopped on a flop that it had not
touched::

    [ERROR DRT-1231] Pin u_soft_path/u_written_flags/written\[705\]$_DFFE_PN0P_/RESET_B does not have access point

The second attempt rerouted the nets beside that flop and routed with no
violation in the router's report, but the opens check of the ECO's
extraction then found two gate branches of the clock trunk open, which the
opens round refused to touch, and the stage failed::

    open clock_gated_17 groups 2
    open clock_gated_35 groups 2
    Error: eco_opens.tcl, 28 eco opens: trunk net clock_gated_17 is open

Both nets had lost part of their wire (363.2 to 357.7 um and 239.2 to
226.0 um); their cells sit in the gain table beside the ECO's cells, 1.5 mm
from the flop of the first attempt. The trunk is not pre-routed (its
pre-route is off, ``route_6.rst``), so these nets are the routers' wiring
like any other, and the ECO's detailed router reworked them. The opens
round (``flow/eco_opens.tcl``) now routes a trunk net that the pre-route
left to the routers again, with its rule back, and stops only on a
pre-routed one (``98745a6``). Run by hand on the saved ECO database, the
first round rerouted both nets and opened a third (``clock_gated_65``, a
wire ending at a node that joins no other), and the second round closed it::

    eco opens: 2 nets routed again, 2 of them trunk nets left to the routers: clock_gated_17 clock_gated_35
    open clock_gated_65 groups 2
    eco opens: 1 nets routed again, 1 of them trunk nets left to the routers: clock_gated_65
    nets 43791, judged 43791, opens 0, not judged (no resistors, two or more pins) 0

The fill stage then saved ``6_final.odb``, and the run went on through the
final stage, the hand-off views and the project's checks, until the clock
check failed on every corner::

    clock pin pclk has no parasitics from build/flow/6_final_ss_100C_1v60.spef
    clock pin clkbuf_0_pclk/A has no parasitics from build/flow/6_final_ss_100C_1v60.spef
    clock pin ANTENNA_1/DIODE has no parasitics from build/flow/6_final_ss_100C_1v60.spef
    clock pins without parasitics 3 fail

``pclk`` had 860.2 um of wire in ``5_route`` and 9.2 um in ``6_final``: the
ECO's detailed router had cut it from its port (341.6 um after the second
attempt, and ``clk`` 2.9 um of its 69.9), and the opens rounds had not seen
it, because the extracted net listed only the two cell pins that its
remaining wire joined, and the opens check judged the pins that the SPEF
lists. The check now also reads each net's terminal count, which every
extraction writes beside its SPEF, and calls a net open when its network
leaves a terminal out or is missing (``2e6e093``; self-test case
``spef_missing_port``). On route_16's final SPEF it named ``pclk`` alone.

Run again by hand with that check, the rounds alternated: routed again
alone, ``pclk`` joined its port and ``clk`` lost its own (with
``clock_gated_65``), and routed again, ``clk`` joined and ``pclk`` was cut.
A round without the incremental global route and with the rule left on
(trial G) cut ``pclk`` the same way (341.6 um), so it is the detailed
router's rework of the two port nets, which run side by side from the
south edge at the trunk's double spacing. Routed again together, with
``clock_gated_65``, both joined and the check passed::

    eco opens: 3 nets routed again, 3 of them trunk nets left to the routers: clk pclk clock_gated_65
    nets 43791, judged 43791, opens 0, not judged (no resistors, two or more pins) 0
    PASS

The opens round now routes both port nets again whenever one of them is
open (``f7cc6d6``). The fill stage saved ``6_final.odb`` once more. Because ``98745a6`` also changed
``flow/stages.tcl``, which every later stage's checksum reads, and the later
commits the ECO's inputs, the stamps of the scan to ECO stages were brought
up to date by hand and their databases
touched, so that make went on at the final stage instead of starting again
at the scan stage; the new procedure in ``flow/stages.tcl`` does not change
what those stages did. route_16 is therefore a record of the flow's
figures on this tree, not a release run.

The ECO's detailed router still reworks trunk nets that the ECO does not
change (the issue of ``route_3``'s ``clock_spine_2``); the opens rounds
repair the result but do not keep the nets as they were.

Checks and sign-off
-------------------

``make signoff`` then went on from the final stage to its verdict. The
project's checks passed but the trunk report: the clock check on every
corner (insertion 3.384 ns at ss against 3.5, latest at
``u_soft_path/u_written_flags/written[615]``; skew 0.388 ns at ss, 0.234 at
tt, 0.159 at ff), the open check with the terminal counts, the signal-layer
check, the floorplan checks, the scan shift and the check self-tests. The
trunk report failed as expected with the pre-route off::

    trunk nets 256, wires and vias 9932, via stacks 4161, failing 6632, report build/checks/trunk_report.txt

The sign-off command gave::

    SIGNOFF FAIL nakhodka_drm (not signed off): 26 passed; failed: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause and fix
   * - antenna
     - ``2 nets break an antenna rule: u_soft_path/u_written_flags/net8071 on met3 at u_soft_path/u_written_flags/_16737_/B1 (ratio 752.70, at most 400.00), u_symbol_path/u_gain_table/net8233 on met3 at u_symbol_path/u_gain_table/g_rb[5].g_symbol[2].u_entry/u_gate/u_cell/SCE (ratio 786.77, at most 400.00)``
     - nets that the ECO's detailed route rerouted (beside the flop of its
       first attempt, and in the gain table), which no antenna round
       follows; antenna rounds after the ECO's detailed route came with
       ``a788654`` (route_16b below)
   * - electrical
     - ``slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_pclk/A 1.107 ns (at most 1), ANTENNA_1/DIODE 1.107 ns (at most 1)``
     - the tree builder's APB root buffer stood 850 um from the ``pclk``
       pin, driven over that wire by the port's driving cell; the tree
       stage now puts an APB root clkbuf_16 above the corridor beside the
       core clock's root (``47fa71d``)
   * - clocks
     - ``pending/*: nothing fails under the pending row nakhodka_drm:clocks: remove the row``
     - the clock slew at tt passed, 139.99 ps at most (``u_apb_regs/last_refusal[1]``)
       with 0 of 6,575 pins over; the row was removed (``a5f45b8``)

Setup slack was +0.348 ns at ss and hold +0.131 ns (the command's
figures), on 456,174 um2 of cells, with 104.0 mW and an IR drop of 0.677%
(12.2 mV) on ``VPWR``. DRC, LVS, routing, timing, crossings, gate-level
simulation and the rest passed. The figures are in route_16's clone
(``runs/signoff.csv`` there, recorded with ``--record``) and were not
copied here, since route_16 is not a release run.

The ECO of ``a788654`` on route_16's routed database
-----------------------------------------------------

With ``flow/eco.tcl`` of ``a788654`` in its working tree (the clone's other
stage inputs unchanged), ``make`` ran the ECO stage again from route_16's
``5_route`` at four threads, and ``make signoff`` went on from there at six
(run row route_16b). The first attempt stopped on the same flop
(DRT-1231); the second routed, and its antenna rounds found the two nets of
the earlier sign-off and then none::

    eco: antenna round 1, 2 nets over the ratio
    eco: antenna round 2, 0 nets over the ratio

One opens round rerouted four trunk nets (both port nets among them) and
the next check passed. The sign-off then failed on the ``pclk`` port net
alone::

    SIGNOFF FAIL nakhodka_drm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_pclk/A 1.107 ns (at most 1), route_ANTENNA_1/DIODE 1.107 ns (at most 1)

Antenna passed (0 nets), the clock slew at tt passed at 139.99 ps, setup
was +0.348 ns and hold +0.131 ns. route_16's tree predates the APB root
of ``47fa71d``, which is the fix for the remaining failure.
