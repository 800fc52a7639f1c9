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
