lanes_1: the bench and its checkers at four lanes
=================================================

The sign-off command's bench runs the package's lane count, eight, and may
not override parameters, so four lanes had never been simulated. The bench
and both checkers were built with ``tb/assertions/run.sh`` from a copy of the
package with ``DEFAULT_LANES`` at 4 (Verilator, the twelve runs of
``design.json``). Every run gave the model's data with 0 mismatches, but
every run failed a check. Cycle traces of the failing runs showed the
checks, not the RTL, at fault:

- The soft-buffer order checker counted groups issued and writes landed per
  word. At four lanes the two lane groups of a word use disjoint banks and
  are in flight together, so 5,086 of 10,136 lane reads of ``workload`` read
  as too early. The checker now keeps order per bank word.
- ``reset_core`` polled for an empty descriptor FIFO for 50 reads, about 470
  cycles, which covers window 4 only at eight-lane speed. It now waits for
  window 4's last beat first.
- ``reset_crossing`` dated the take of a window by that window's first
  beat, which can wait behind the LLR buffer after the take. It now dates
  the take by the held window's last beat, the edge that takes the next
  descriptor.
- ``readout_overlap`` held a QPSK window during the other process's readout
  to two REs per cycle. The limit now follows the lane count, 1.03 REs per
  cycle at four lanes as the interface specification gives.

The two reset checks also failed on the unchanged RTL at eight lanes with
equalizer gaps (``reset_core`` at 10%, ``reset_crossing`` in 13 of 32 runs
with seeds 1 to 16 at 10% and 30%), and passed all of those runs after the
change. A throwaway monitor over 96 runs of the reset cases at both lane
counts (16 seeds, gaps of 0 to 30%, decoder stalls of 0 to 40%) saw every
descriptor taken within two clk edges of a ``presetn`` fall.

The new order checker was run on a scratch copy of the RTL with the hazard
compare removed and failed ``r1_window_change`` at both lane counts
(``bank 2 word 0ce was read by group 3279 before the write of group 3277
landed`` at four lanes, 23 violations at eight), as the old one did at eight.
``window_change_groups`` passes with that fault at both lane counts.

Result
------

``make assertions-lanes`` at ``318d134`` (part of ``make check``):

.. code-block:: text

   bad case lane_goals_latency refused: LANE GOALS FAIL block latency 981 cycles over 980
   bad case lane_goals_lanes refused: LANE GOALS FAIL tests/cases/checks/lane_goals_lanes.log: FIGURE lanes reads 8, expected 4
   bad case lane_goals_rate refused: LANE GOALS FAIL workload rate 1749 under 1750
   bad case lane_goals_unparsed refused: LANE GOALS FAIL tests/cases/checks/lane_goals_unparsed.log: unparsed line 'FIGURE block_latency_cycles 52 cycles'
   ASSERTIONS PASS 12 runs
   lanes 4: worst block latency 553 cycles against 980 (build/assertions_4/run_3.log) ok
   lanes 4: workload 1776 REs per 1,000 cycles against 1750 (build/assertions_4/run_1.log) ok
   LANE GOALS PASS at 4 lanes over 12 runs

.. list-table::
   :header-rows: 1

   * - Figure
     - before (checks of ``49eb7e8``)
     - after (``318d134``)
   * - runs passing, four lanes
     - 0 of 12 (9 with the order checker alone failing)
     - 12 of 12
   * - runs passing, eight lanes
     - 12 of 12
     - 12 of 12, same lane-read counts and figures
   * - ``readout_overlap`` QPSK window at four lanes
     - 910 cycles, failed against 468 + 8
     - 910 cycles, passed against 909 + 8
   * - worst block latency, four lanes
     - 553 cycles (``b2b_blocks`` run)
     - 553 cycles
   * - workload, four lanes
     - 1,776 REs per 1,000 cycles
     - 1,776

Not checked: coverage and mutants at four lanes, the 16QAM window during
readout at either lane count (printed only), and a code block whose first
lane group has only dummy live positions (K = 72, rv 2). The reset sweep of
``reset_crossing`` is timed for eight lanes, and at four lanes only three of
its sixteen resets fall on the edge that takes the next window. The limit of
``readout_overlap`` at four lanes leaves 7 cycles.
