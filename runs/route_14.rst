route_14 and route_15: aligned taps and five antenna rounds (stopped in the route stage)
=======================================================================================

route_14 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a
fresh clone of commit ``e033cb9`` beside the locked limits, with an empty
build folder. It adds to route_13 the tap alignment without the 0.05 ns
rounding and up to five antenna rounds in the route stage. Its clone was
moved on to ``c618d96``, which changes only the ECO script, during its route
stage. route_15 is the same ``make signoff`` in a fresh clone of
``c618d96``, started 25 minutes later. Their tree and global route databases
are identical (the same MD5 sums for ``4_2_cts.odb`` and ``5_1_grt.odb``),
so route_15 repeated route_14 at the same thread count.

The tree stage gave the gates' tap no stage and took a stage off taps 0, 8,
11, 12 and 14, which the rounding had left above the target (29 delay
buffers against 34 in route_13). At placement parasitics the latest
registers of taps 8 and 12 moved from 3.661 and 3.637 ns to 3.443 and
3.417 ns. Tap 1, which has no stage, stays at 3.662 ns. Global route after
repair gave +0.027 ns of setup slack at ss and +0.100 ns of hold at ff, with
no overflow and no net outside the trunk with a met5 guide, and 30 nets over
the antenna ratio after two rounds of repair. The clock probe on route_15's
global route database (the same as route_14's) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12
     - route_13
     - route_14
   * - clock pins over 150 ps at tt
     - 9 (0.17 ns)
     - none
     - 1 (0.18 ns, ``clock_gated_7_0``)
   * - ss registers (skew)
     - 3.069 to 3.612 ns (0.543)
     - latest 3.622 ns (tap 12)
     - 3.080 to 3.494 ns (0.414)
   * - ss, gated registers
     - 3.214 to 3.514 ns
     - not probed
     - 3.081 to 3.420 ns

The probe's lines for route_14::

    probe tt global_route: 1 register and macro clock pins over 150 ps, worst 0.180 ns
    probe ss global_route: registers 3.080 to 3.494 ns (skew 0.414), free 3.080 to 3.494, gated 3.081 to 3.420

The one pin over is on the group whose register was route_13's latest gated
register routed, where the leaf net runs far longer than its estimate.

The detailed route ended clean. The antenna rounds of the route stage found
69, 9, 3 and 3 nets over the ratio (479, 77, 24 and 34 diodes) and none
after the fourth. The route stage then failed its last placement check,
after 6,965 s of routing beside two other runs::

    [INFO DPL-0001] Placed 329699 filler instances.
    [WARNING DPL-0011] Padding check failed (1).
     u_soft_path/u_soft_buffer/u_bank1/u_macro_8312
    [ERROR DPL-0033] detailed placement checks failed.

``u_macro_8312`` is a conb_1 tie cell at bank 1's foot. The flow pads conb_1
by one site against npc.2, but the antenna repair places its diodes without
that padding, and a diode of the fourth round stood beside the tie cell. The
database was not saved, because the stage saves after the check. Each later
step of the sign-off script then started the route stage again, so route_14
was stopped. route_15 would have met the same failure and was stopped in its
second antenna round.

Since commit ``b4fc98d`` the tie cells' padding is taken off before the final
placement check, and the sign-off DRC judges npc.2. route_16 runs the route
stage again with it, from route_15's global route database.
