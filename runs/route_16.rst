route_16: the route stage again with the tie cells' padding taken off the last check
====================================================================================

route_16 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone of commit ``b4fc98d`` beside the locked limits, with
route_15's build folder copied in up to the global route stage. Every stage
before the route stage has the same inputs in ``c618d96`` and ``b4fc98d``, so
make kept them and started at the route stage, which ran at 14 threads to
save time. It is therefore not a release run, and its figures would not
repeat at the flow's default of eight threads.

The detailed route ended clean after 32 minutes, and the first antenna round
found 69 nets over the ratio and inserted 479 diodes, as in route_14.
