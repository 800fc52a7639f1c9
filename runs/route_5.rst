route_5: make signoff from a clean checkout of the corridor floorplan
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran at eight threads in a fresh clone
of commit ``0c3f82e`` beside the locked limits, with an empty build folder
(``make cts`` first, then ``make signoff``, which found every stage up to the
clock tree current). It is route_4's design through detailed route (same
inputs, the same detailed-route counts iteration by iteration) and goes on to
the ECO, the final stage, the hand-off views, the project's checks and the
whole sign-off run. The clock trunk is not pre-routed in this commit: the 33
trunk nets of the tree stage went through the routers on met1 to met4 with
the double rule on met4.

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
