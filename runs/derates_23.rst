derates_23: each corner's own derates in the flow's two-corner sessions
=====================================================================

The trace of the tree stage's hold buffers (hold_trace) found their main
cause: the flow's stages that repair timing load ss_100C_1v60 and
ff_n40C_1v95 in one OpenSTA session and read ``constraints/func.sdc`` once,
for the slow role, and OpenSTA's derates hold for the whole session. The
fast corner was therefore timed with the slow role's late cell derate
(1.113, SRAMs 1.166) where the sign-off gives it the fast role's (1.05,
SRAMs 1.10), so every capture clock of a hold check at ff came about 6%
late, and the repair buffered endpoints that the sign-off passes.

Fix
---

* ``flow/derates.tcl`` reads the factors from the SDC itself (evaluated for
  a role with every command but ``set_timing_derate`` and ``get_lib_cells``
  stubbed) and writes Liberty copies whose cell delays are scaled by one
  role's derates, or by one role's over another's, through
  ``flow/derate_lib.tcl``. It stops on a derate that a library copy cannot
  carry; ``make derates-selftest`` shows it refusing three bad SDCs under
  ``tests/cases/derates``.
* make writes the fast corner's views scaled by the fast role's derates over
  the slow role's (late 1.05/1.113 = 0.9434, early 0.95/0.95 = 1) into
  ``build/flow/derated/fast_over_slow``, and ``open_corners`` in
  ``flow/stages.tcl`` reads them for ff_n40C_1v95, late for the max and
  early for the min analysis. The slow corner keeps its plain views, and the
  SDC is read for the slow role as before, so with its derates on top each
  corner is timed with its own role's. ``read_flow_constraints`` stops if
  such a session is asked to read the SDC for another role.
* ``flow/handoff.tcl`` takes its factors from the same script in place of
  its own table (same figures).

A first form gave both corners copies with their role's whole derates and
read the SDC with its cell derates passed over. It was dropped before any
commit: at ss it differed from one corner alone by up to 0.19 ns, partly
because a scaled delay table changes the driver model of the effective
capacitance calculation (data path cells 1 to 2% slower than a derate of
the same factor) and because the driving cell of each port then carried the
derate too. The form kept leaves the slow corner exactly as it was.

Check of the session against one corner alone
---------------------------------------------

``scripts/derate_check.tcl`` on route_21's final database with its
extracted SPEFs (two threads each): the 200 worst setup and hold endpoints
of each corner in a flow session, against the same endpoints timed with
one corner loaded and the SDC read for that corner's role, as the sign-off
does.

.. list-table::
   :header-rows: 1

   * - Session
     - ss setup, endpoints off by over 5 ps, largest
     - ss hold
     - ff setup
     - ff hold
   * - SDC derates alone (the flow before this change)
     - 332, 0.022 ns
     - 3, 0.019 ns
     - 785, 0.149 ns (mean -0.115)
     - 494, 0.052 ns (mean -0.029)
   * - fast copies over slow (this change)
     - 332, 0.022 ns
     - 3, 0.019 ns
     - 521, 0.035 ns (mean +0.016)
     - 43, 0.009 ns (mean +0.001)

The slow corner is unchanged; its remaining 0.022 ns comes from the port
budgets, whose reference register ``at_mean_arrival`` picks nearest the mean
at both corners of the session. At ff the hold figures now agree with one
corner alone within 9 ps. The worst hold slack at ff reads +0.1089 ns with
one corner alone; the sign-off's was +0.108 ns.

Trial on route_21's tree
------------------------

The tree stage, the trunk stage and the global route stage, each at four
threads, on route_21's scan database (route_20's build folder), once with
the committed flow of ``616c24a`` (baseline) and once with this change.
The baseline repeated tree_20's trial C at global route exactly (setup
+0.002 ns, hold +0.080 ns, 136 antenna nets). The clock probe read each
global route database with its own guides.

.. list-table::
   :header-rows: 1

   * - Figure
     - baseline (616c24a)
     - this change
   * - hold endpoints found, hold buffers at the tree stage
     - 536, 496
     - 157, 157
   * - tree stage, ss setup and hold, ff hold (placement parasitics)
     - +0.225, +0.502, +0.120 ns
     - +0.225, +0.381, +0.120 ns
   * - standard-cell area after the tree stage
     - 2,677,019 um2
     - 2,673,625 um2
   * - global route: hold buffers, setup and ff hold after repair
     - 51, +0.002, +0.080 ns
     - 0, +0.127, +0.094 ns
   * - global route: antenna nets before the route stage
     - 136
     - 134
   * - clock probe at ss: register arrivals (skew)
     - 3.009 to 3.487 ns (0.479)
     - 3.063 to 3.485 ns (0.422)
   * - clock probe at tt: register and macro clock pins over 150 ps
     - 0
     - 0

The tool's lines::

    baseline  [INFO RSZ-0046] Found 536 endpoints with hold violations.
    baseline  [INFO RSZ-0032] Inserted 496 hold buffers.
    change    [INFO RSZ-0046] Found 157 endpoints with hold violations.
    change    [INFO RSZ-0032] Inserted 157 hold buffers.
    change    probe ss guides: registers 3.063 to 3.485 ns (skew 0.422), free 3.075 to 3.485, gated 3.063 to 3.424
    baseline  probe ss guides: registers 3.009 to 3.487 ns (skew 0.479), free 3.075 to 3.487, gated 3.009 to 3.437

At global route the change's hold repair found 47 endpoints under the
0.12 ns margin and inserted nothing (``RSZ-0064``, worst +0.094 ns, none
negative). The 157 buffers that remain are the tree's own skew seen by scan
shifts without logic and the input budgets at ff (hold_trace: 148 endpoints
under the margin with the sign-off's derates). Not run here: the route
stage, the ECO and the sign-off on this change; a complete run is route_23.
