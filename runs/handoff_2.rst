handoff_2: hand-off views of route_10
=====================================

``make handoff`` ran inside route_10's ``make signoff`` (a fresh clone of
commit ``368f82c``) on the final routed database, its GDS and the three
extracted SPEF files, and passed. It wrote every view of the hand-off list:
the GDS, the abstract, the timing models at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the netlist with and without supply pins, the SPEF of each
corner, the SDC of both modes and the trunk report. The trunk report is
copied as it stands and fails (see route_10), which does not stop the
hand-off.

The pin check compared every pin of the abstract with the pin plan (edge,
the spine's height for the west and east pins, a channel of the south row
for the south pins, met2 or met3 for signals and met4 for ``clk`` and
``pclk``) and with the database's ports::

    abstract build/flow/handoff/nakhodka_drm.lef, 3362.6 x 1691.84 um, spine 511.89 to 1179.95 um
    supply VGND 240 shapes on met5, edges east, west
    supply VPWR 240 shapes on met5, edges east, west
    apb        82 ports, met2, x 1280.41 to 2438.23, y 0.24 to 0.24
    clocks      4 ports, met2, met4, x 1835.17 to 1879.10, y 0.24 to 1.00
    decoder    51 ports, met3, x 3362.20 to 3362.20, y 957.10 to 1095.82
    equalizer  74 ports, met3, x 0.40 to 0.40, y 716.38 to 1001.98
    test       18 ports, met2, x 1836.55 to 1861.39, y 0.24 to 0.24
    229 ports, 0 faults

The port timing check timed 5 equalizer, 5 decoder and 11 APB ports flat on
the routed database with its SPEF and through the model of the same corner,
and compared setup and hold of inputs and the maximum clock-to-output of
outputs within 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures compared
     - Faults
     - Largest difference (ns)
   * - ss_100C_1v60
     - 32
     - 0
     - 0.034
   * - tt_025C_1v80
     - 32
     - 0
     - 0.012
   * - ff_n40C_1v95
     - 32
     - 0
     - 0.011

The models carry one clock-to-output table, which serves as the minimum too,
so the minimum clock-to-output of the 10 sampled outputs lies 0.501 to
3.653 ns above flat timing at ss_100C_1v60 (``apb_prdata[0]`` and
``apb_pslverr``). The check prints these figures without judging them. The
models also leave out the 5% net derates, which accounts for part of the
differences above.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route_5 (``0c3f82e``)
     - route_10 (``368f82c``)
   * - ``make handoff``
     - failed on the earlier pin check (35 APB outputs and ``pclk``)
     - passed
   * - pin check
     - 0 faults only when the corrected check was rerun on its abstract
     - 229 ports, 0 faults
   * - largest port timing difference, ss / tt / ff (ns)
     - 0.035 / 0.011 / 0.008
     - 0.034 / 0.012 / 0.011
   * - netlist with supply pins
     - complete
     - complete (route_9's lacked 508 clock-tree cells' supplies)

Not compared: the abstract's obstruction against the routed layout, the
netlists against each other, and the models at any port outside the sample.
