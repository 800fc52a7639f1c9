route_18: the APB clock's leaf buffers at their registers, and the ECO's opens rounds
=====================================================================================

route_18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``e05ae42`` beside the locked limits, at the flow's eight threads, with an
empty build folder. Its tree is tree_18's trial A (``tree_18.rst``). The
clone took three later commits before the stages that read them ran, each
with the content of those stages' inputs only:

* ``98745a6`` (``flow/stages.tcl``, ``flow/eco_opens.tcl``) before its scan
  stage, so every stage from the scan stage on ran with it;
* ``2e6e093`` (opens check with terminal counts) and ``f7cc6d6`` (both
  clock ports' nets routed again together) during its route stage, before
  the ECO stage, which is the first to read them;
* the pending list of ``a5f45b8`` and then without the insertion row,
  before the sign-off step.

A pull of ``47fa71d`` would have changed ``flow/cts.tcl`` under the finished
tree stage, so the clone was set back to ``f7cc6d6`` with only the pending
list taken from later commits. The run is therefore the flow of ``f7cc6d6``
with the pending list of the README's commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - placement
     - 753 s
     - as route_15 and route_16
   * - tree
     - 81 s
     - 14 APB leaf buffers moved to their registers; 443 hold buffers
       (``hold_trace.rst``); setup +0.225 ns at ss, hold +0.118 ns at ff
   * - global route
     - 296 s
     - setup +0.020 ns, hold +0.100 ns after repair; no net outside the
       trunk with a met5 guide
   * - route
     - 5,281 s
     - antenna rounds on 75, 6, 4 and 2 nets (460, 61, 47 and 33 diodes),
       none after the fourth; 329,667 fillers; placement check passed
   * - ECO
     - 1,285 s (second attempt) and an opens round
     - see below

The ECO
-------

The ECO's extraction read setup +0.141 ns at ss and hold +0.102 ns at ff
(the flow's derates) with 73 slew or capacitance violations; the repair
resized or added seven cells in the gain table. The first attempt stopped
on a flop it had not touched::

    [ERROR DRT-1231] Pin u_soft_path/u_written_flags/written\[513\]$_DFFE_PN0P_/RESET_B does not have access point

The second kept the new cells clear of it, rerouted the 37 nets beside it
(52 nets in all) and routed clean in 1,285 s. The opens check, now with
the terminal counts, found eight trunk nets open, both clock ports' nets
among them, and one round rerouted all eight; the next check passed::

    open clk groups 2
    open pclk groups 2
    open clock_gated_17 groups 2
    open clock_gated_23 groups 3
    open clock_gated_28 groups 2
    open clock_gated_44 groups 2
    open clock_gated_60 groups 3
    open clock_gated_65 groups 2
    eco opens: 8 nets routed again, 8 of them trunk nets left to the routers: clk pclk clock_gated_17 clock_gated_23 clock_gated_28 clock_gated_44 clock_gated_60 clock_gated_65
    nets 43786, judged 43786, opens 0, not judged (no resistors, two or more pins) 0

So the ECO's detailed router reworks trunk nets it does not change, eight
of 256 here, and the opens rounds of ``98745a6``, ``2e6e093`` and ``f7cc6d6``
bring them back in one round.

Checks and sign-off
-------------------

The final stage, the hand-off views (pin check: 229 ports, 0 faults; port
timing: 32 figures a corner within limits, 0 faults) and the project's
checks passed but the trunk report. The clock check passed at every corner
(insertion 3.402 ns at ss, latest at
``u_symbol_path/u_gain_table/g_rb[0].g_symbol[7].u_entry/value[11]``; skew
0.434 ns at ss, 0.223 at tt, 0.153 at ff); the open check passed at every
corner; the trunk report failed::

    trunk nets 256, wires and vias 10361, via stacks 4277, failing 6996, report build/checks/trunk_report.txt

The sign-off command::

    SIGNOFF FAIL nakhodka_drm (not signed off): 26 passed; failed: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - clocks
     - ``slew/func/tt_025C_1v80: 162.42 ps (at most 150), u_symbol_path/u_gain_table/g_rb[5].g_symbol[4].u_entry/value[6]$_DFF_P_/CLK; 4 of 6575 pins over``
     - the route stage routed that group's leaf net, ``clock_gated_5_1``
       (four registers), with 653.7 um of wire, a detour in the gain
       table; the ECO did not change it. The APB pins, 139.99 ps in
       route_16, are no longer the worst.
   * - electrical
     - ``slew/func/ss_100C_1v60: 17 pins over; worst clkbuf_0_pclk/A 1.131 ns (at most 1), ANTENNA_1/DIODE 1.131 ns (at most 1)``
     - the ``pclk`` port net, as in route_16 (fixed in the tree stage of
       ``47fa71d``, route_19), and 14 data pins in the gain table at 1.035
       to 1.057 ns, on the fanout of ``store_value[7]`` and ``value[7]``,
       which the ECO's repair left
   * - antenna
     - ``2 nets break an antenna rule: u_symbol_path/u_gain_table/net6021 on met3 at u_symbol_path/u_gain_table/_6400_/A (ratio 428.28, at most 400.00), u_symbol_path/u_gain_table/net6328 on met3 at u_symbol_path/u_gain_table/_4303_/A (ratio 1393.45, at most 400.00)``
     - nets that the ECO rerouted, with no antenna round after its detailed
       route (added in ``a788654``)

Setup slack was +0.125 ns at ss and hold +0.130 ns (the command's
figures); 455,893 um2 of cells; 104.0 mW; IR drop 0.677% (12.2 mV) on
``VPWR`` and 0.667% on ``VGND``. DRC, LVS, the routing check, timing at
every corner and mode, the crossings, gate-level simulation, coverage and
mutants passed. ``runs/signoff.csv`` holds route_18's recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10 (``368f82c``)
     - route_16 (``c618d96`` tree, non-release)
     - route_18
   * - clock slew at tt, worst pin
     - 213.79 ps, 107 pins over
     - 139.99 ps, none over
     - 162.42 ps, 4 pins over
   * - insertion delay at ss (project's check)
     - 3.642 ns
     - 3.384 ns
     - 3.402 ns
   * - skew at ss
     - 0.596 ns
     - 0.388 ns
     - 0.434 ns
   * - setup at ss, hold (sign-off)
     - +0.447, +0.104 ns
     - +0.348, +0.131 ns
     - +0.125, +0.130 ns
   * - nets over the antenna ratio at sign-off
     - 0
     - 2 (ECO-rerouted)
     - 2 (ECO-rerouted)
   * - pins over the 1.0 ns slew limit at ss
     - 0
     - 3 (``pclk`` port net)
     - 17 (``pclk`` port net, 14 gain-table data pins)
   * - trunk report, failing lines
     - 3,210 of 178 nets
     - 6,632 of 256 nets
     - 6,996 of 256 nets
   * - hold buffers at the tree stage
     - 362
     - 465
     - 443

The picture ``route_18.png`` is ``6_final.png`` of the run, and
``route_18_excerpts.txt`` holds the run excerpts
(``scripts/run_excerpts.sh``).
