route_5: make signoff from a clean checkout of the corridor floorplan
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran at eight threads in a fresh clone
of commit ``0c3f82e`` beside the locked limits, with an empty build folder
(``make cts`` first, then ``make signoff``, which found every stage up to the
clock tree current). It is route_4's design through detailed route (same
inputs, the same detailed-route counts iteration by iteration) and goes on to
the ECO, the final stage, the hand-off views, the project's checks and the
whole sign-off run. The clock trunk is not pre-routed in this commit. The 33
trunk nets of the tree stage went through the routers on met1 to met4 with
the double rule on met4. Short excerpts of its reports are in
``runs/route_5_excerpts.txt`` (``scripts/run_excerpts.sh``), the layout picture
is ``runs/route_5.png``, and its figures are recorded in ``runs/signoff.csv``.

ECO
---

The ECO stage timed the routed block with its own extraction and found
nothing to repair, so it changed no cell and no net::

    eco: setup 0.282 ns, hold 0.081 ns, 0 slew or capacitance violations

Route_3a's ECO had opened the untouched spine net ``clock_spine_2``. Here the
ECO did not route at all, so the question whether its detailed route reworks
untouched nets was not tested by this run.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - final (GDS)
     - pass
     -
   * - handoff
     - fail, then pass
     - the pin check held the south pins to 450 um from the middle and pclk
       to met2 or met3, which the revised floorplan does not (APB outputs
       come in through the eastern channel, 710 to 757 um from the middle,
       and pclk is on met4). The check now takes the channels of the south
       row and met4 for both clocks (``57ffc44``), and run again on
       route_5's abstract it gives 229 ports, 0 faults. The port-timing
       checks passed at every corner.
   * - flow-check (placement)
     - pass
     -
   * - flow-check-final
     - fail, then pass
     - the check counted fill in the utilization (92.78%) and could not read
       routed wires (``getGeometries``). Fixed in ``57ffc44`` and run again on
       route_5's final database: every item passes, corridors free of rows
       and cells, all 306 SRAM input drivers within their limits, 0 wire
       shapes above met4 outside the trunk, utilization 48.27% noted
   * - clock-check
     - fail
     - skew 0.740 ns at ss against 0.6 (0.406 at tt, 0.271 at ff); insertion
       3.421 / 1.839 / 1.223 ns. Latest register
       ``u_c1 wait_c1_address[7]`` (tap 0, the western end), earliest
       ``buffer_offset[15]`` of the de-rate-matcher
   * - open-check
     - pass
     - no open net at any corner
   * - layer-check
     - pass
     - no net outside the trunk has a wire on met5 (route_3c: 218)
   * - trunk-report
     - fail
     - 851 of 915 segments of the 33 trunk nets fail (met1 to met3, or met4
       at the default width)
   * - scan-check, checks-selftest, xcheck, assertions
     - pass
     - all eight chains shift, and the functional phase finds no flop that
       scan_in changes

Sign-off
--------

The sign-off run ended **SIGNOFF FAIL**: 25 checks passed, structure,
crossings and clocks failed, and antenna stands open under its pending row::

    FAIL  structure    5 of 7 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_3
    FAIL  crossings    10 of 11 items passed
            fail synchroniser/u_desc_fifo.apb_flush: ... stage 1 of 2
            (u_desc_fifo.u_apb_flush_sync.first_stage) must feed one flip-flop
            of its own clock and nothing else, and feeds scan_lockup_3, ...
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row nakhodka_drm:clocks: remove the row
    OPEN  antenna      0 of 1 items passed
            fail nets: 4 nets break an antenna rule: net6751 on met1 ... (ratio 420.86, at most 400.00), ...

The scan stage puts the lockup latch in the chain that carries the pclk
flops, and which chain that is follows the placement: chain 4 in route_3,
chain 3 here, where the configuration listed ``scan_lockup_4``. The clk part
of that chain ended on the first stage of the FIFO's flush synchronizer, so
the latch hung on it. The scan stage now ends the clk part on a free-tree flop
that is not a synchronizer's first stage, and the configuration allows
``scan_lockup_*`` (both at ``dd3707e``). With that configuration, structure
passes on route_5's netlist (``--only structure``, 7 of 7). Crossings needs
the new scan stage and was not run again. The clock slew at tt now passes at
every pin, so the pending row of clocks goes.

.. list-table:: route_3c and route_5
   :header-rows: 1

   * - Figure
     - route_3c
     - route_5
   * - setup slack at ss (sign-off)
     - +0.017 ns
     - +0.281 ns
   * - hold slack (sign-off)
     - +0.123 ns
     - +0.129 ns
   * - nets outside the trunk with met5 wire
     - 218
     - 0
   * - antenna nets over the ratio
     - 18 (met5 into SRAM inputs)
     - 4 (met1, no SRAM input)
   * - clock pins over 150 ps at tt
     - 2
     - 0
   * - skew / insertion at ss (own check)
     - 0.510 / 3.359 ns
     - 0.740 / 3.421 ns
   * - IR drop VPWR / VGND
     - 0.76% / 0.72%
     - 0.68% / 0.67%
   * - power
     - 104.0 mW
     - 104.0 mW
   * - DRC (KLayout deck), LVS, routing
     - clean
     - clean

The skew grew as the spine nets moved from met5 (route_3c's 30 trunk nets)
to met1 to met4. The latest registers are those of taps 0 and 1 at the
western end (see the table below).

Not checked in this run: the trunk on met4 and met5 (route_6), the scan and
configuration changes of ``dd3707e`` (route_7), and the ECO's behaviour on a
database that needs repair.

A probe on route_5's final database with its ss SPEF gave each tap's register
arrival times. The spine drivers stand at x 1,355 um, and the taps' root
buffers at 283 um (tap 0) to 2,435 um (tap 7) along the spine band.

.. list-table:: Register clock arrival by tap at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Tap
     - Registers
     - Earliest
     - Median
     - Latest
   * - 0
     - 600
     - 3.015
     - 3.200
     - 3.378
   * - 1
     - 601
     - 3.204
     - 3.250
     - 3.421
   * - 2
     - 599
     - 2.961
     - 3.013
     - 3.056
   * - 3
     - 601
     - 2.742
     - 2.813
     - 2.840
   * - 4
     - 601
     - 2.681
     - 2.731
     - 2.852
   * - 5
     - 600
     - 2.823
     - 2.953
     - 3.014
   * - 6
     - 601
     - 2.904
     - 2.937
     - 2.966
   * - 7
     - 601
     - 2.924
     - 3.103
     - 3.182
   * - gates
     - 1,344
     - 2.908
     - 3.080
     - 3.300

The middle taps, beside the spine drivers, arrive about 0.5 ns before the
western ones, so balancing the spine (a later middle branch, or a driver
nearer the western taps) is the fix that remains. It was not tried.
