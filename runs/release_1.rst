release_1: the release bars for 1.0
===================================

release_1 is ``make signoff SIGNOFF_ARGS=--release`` at the flow's eight
threads in a fresh clone of ``a887474`` beside the locked limits, with an
empty build folder. ``a887474`` has route_24's flow inputs and its recorded
``runs/signoff.csv``, so the record check compares the run's figures with
route_24's. Every stage repeated route_24: the tree and global route
stages' slack and buffer counts and the route stage's antenna rounds
(124, 8 and 2 nets; 843, 63 and 26 diodes) and fillers line for line, and
the ECO printed the same line and again changed nothing::

    eco: setup 0.354 ns, hold 0.076 ns, 0 slew or capacitance violations

The sign-off command ended::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS nakhodka_drm: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` ended ``signoff: 13 passed, 1 failed``, the failing
step being the project's trunk report, as in route_24. The release
bars passed with the trunk report's row in ``signoff/pending``, which is a
project row that the command does not judge. The trunk report's miss stays
open at release 1.0, and the block is released as not signed off.

The flow took 89 minutes to the final database (route stage 4,247 s) and
the sign-off command 18 minutes, DRC last.

A second pass judged the commit that carries the release's documents
(see below).

Its final DEF and layout picture are byte for byte those of route_24, so
``route_24.png`` is release_1's layout too.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_24 (``52bbf02``)
     - release_1 (``a887474``)
   * - sign-off
     - SIGNOFF PASS, 29 passed (``--record``)
     - SIGNOFF PASS, 30 passed (``--release``, record 27 of 27)
   * - setup at ss, hold at ff
     - +0.349, +0.075 ns
     - +0.349, +0.075 ns (record within 2%)
   * - hold buffers at the tree stage, global route
     - 157, 38
     - 157, 38
   * - route stage antenna rounds
     - 124, 8, 2 nets
     - 124, 8, 2 nets
   * - ECO
     - nothing changed
     - nothing changed
   * - ``6_final.def``
     - 
     - identical to route_24's
   * - trunk report, failing lines
     - 7,433
     - 7,433

Second pass
-----------

The same clone was then pulled to ``fbc1a59``, which differs from
``a887474`` in documents and run records only, and ``make signoff
SIGNOFF_ARGS=--release`` ran again on the same build folder. No flow stage
ran again, since no stage's inputs had changed. The hand-off views, the
project's checks and the sign-off command ran in full and gave the same
results::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS nakhodka_drm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 13 passed, 1 failed

The failing step is again the trunk report. Release 1.0 is tag ``v1.0``
on ``fbc1a59``.
