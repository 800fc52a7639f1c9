route_22: the fixes after route_21 in one clean run, cut off at sign-off
=========================================================================

route_22 is ``make signoff SIGNOFF_ARGS=--record`` at the flow's eight
threads in a fresh clone of ``616c24a`` beside the locked limits, the first
complete flow with the APB root put back at the pin (``2d6ba97``), the buf_8
at the driver of each signal net still over the slew limit after the ECO's
repair (``6a8a110``), up to five opens rounds (``25a554a``) and the SRAM
input buffers fixed once placed (``af24330``). Its flow and the project's
checks finished; the machine was shut down while the sign-off command ran,
so the run has no verdict, and its databases and logs were lost with the
machine. The figures below were read from its log and the checks' output
while it ran; the tool's lines were not kept.

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Figures
   * - tree
     - 496 hold buffers
   * - global route
     - setup +0.037 ns at ss and hold +0.095 ns at ff after repair; 112
       nets over the antenna ratio at the end of the stage
   * - route
     - 2,939 s
   * - ECO
     - 421 s; after its repair no signal net over the slew limit; opens
       round 1: 4 nets, round 2: none
   * - floorplan check, final database
     - passed (route_21: ``din0[30]`` at 331 um)
   * - clock check
     - passed: insertion delay 3.494 ns at ss against 3.5, skew 0.489 ns;
       1.846 and 0.249 ns at tt; SRAM clock pins 2.940 to 3.541 ns at ss
       (reported, not judged)
   * - signal-layer, open, scan-shift, hand-off, four-state, assertions
     - passed
   * - trunk report
     - failed, as in every run without the pre-route
   * - slew at ss on the final SPEF (``report_check_types -max_slew`` with
       the long-life ss views, ``func.sdc`` and propagated clocks)
     - no pin over its limit but the SRAMs' bus pins, whose 0.04 ns limit
       the sign-off configuration holds to 1.0 ns (route_21: 8 pins over
       1.0 ns)

What it decided: the electrical and final-floorplan rows of
``signoff/pending`` were taken out (``52bbf02``), since the two misses of
route_21 that they held did not recur. The sign-off command's verdict on
those fixes comes from route_24 (``runs/route_24.rst``).

route_23, started 15 minutes later in a fresh clone of ``f74d843`` (the
fast corner's derated Liberty copies, ``runs/derates_23.rst``), was cut off
by the same shutdown in its route stage. Its tree stage added 157 hold
buffers (route_22: 496), and its global route stage ended with setup
+0.069 ns at ss, hold +0.095 ns at ff, 38 hold buffers and 133 nets over
the antenna ratio. route_24 runs the same flow inputs at the same thread
count.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_21 (``cdb1919``)
     - route_22 (``616c24a``)
   * - hold buffers at the tree stage
     - 497
     - 496
   * - ECO opens rounds
     - three (5, 1, 3 nets)
     - one (4 nets), then none open
   * - floorplan check, final database
     - failed (``din0[30]``, 331 um)
     - passed
   * - insertion delay, skew at ss
     - 3.488, 0.573 ns
     - 3.494, 0.489 ns
   * - pins over 1.0 ns at ss
     - 8
     - none but the SRAMs' bus pins (own report)
   * - sign-off verdict
     - SIGNOFF OPEN on electrical
     - none (cut off)
