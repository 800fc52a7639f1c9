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
