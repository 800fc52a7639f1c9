hold_trace: which paths the tree stage's hold buffers serve
=========================================================

The tree stage of route_16 (the tree of ``c618d96``) inserted 465 hold
buffers (``RSZ-0032``), against 154 in route_9 and 362 in route_10. This
trace reads which endpoints ask for them and why.

What was run
------------

The tree stage as committed in ``e05ae42`` (route_16's tree but for the
APB clock's leaf buffers, which that commit moves to their registers) was
run with ``TREE_ONLY=1``, which saves the tree before its timing repair as
``4_2_tree``, in a copy of route_16's build folder from its scan stage (two
threads). ``scripts/hold_trace.tcl`` then
read that database at ff_n40C_1v95 alone, with placement parasitics and the
flow's constraints (``scan_en`` free, as the repair sees it), and listed
every endpoint whose hold slack is under the stage's hold margin of
0.12 ns, once with the derates that the sign-off gives the fast corner
(``TRACE_ROLE=fast``: late cell derate 1.05) and once with those of the
flow's session (``TRACE_ROLE=slow``: 1.113, see below)::

    hold trace: 148 endpoints under 0.12 ns at ff, fast derates: scan_shift 75, input_port 72, register 1
    hold trace: 500 endpoints under 0.12 ns at ff, slow derates: scan_shift 361, input_port 134, register 5

.. list-table::
   :header-rows: 1

   * - Endpoints under 0.12 ns at ff
     - Sign-off's fast derates
     - The flow's derates
   * - scan shift (a flop's Q straight into the next flop's SCD)
     - 75: 61 gated to gated, 12 gated to free, 2 free to free
     - 361: 335 gated to gated, 12 gated to free, 14 free to free
   * - input port (port budget)
     - 72: ``eq_data`` 39, ``apb_pwdata`` 32, ``apb_pwrite`` 1
     - 134: ``eq_data`` 92, ``apb_pwdata`` 38, ``apb_paddr`` 3, ``apb_pwrite`` 1
   * - register to register, functional
     - 1
     - 5
   * - worst slack
     - -0.056 ns (``apb_pwrite``)
     - -0.096 ns (a scan shift into the demapper)

Causes
------

* **The flow times the fast corner with the slow corner's derates.** The
  flow loads both corners in one session and reads ``constraints/func.sdc``
  once. Its derates are global in OpenSTA, and with no role given the SDC
  takes the slow role's (late cell derate 1.113, SRAM 1.166). The capture
  clock of every hold check at ff is therefore derated 6% later than the
  sign-off derates it (1.05), which on a gated register's 1.0 to 1.3 ns of
  clock latency takes 0.04 to 0.05 ns off its hold slack. That moves 352
  endpoints under the margin, most of them scan shifts between registers
  behind two different clock gates of the gain table.
* **Scan shifts carry no logic.** A shift from Q to the next flop's SCD has
  only the clock-to-output delay (about 0.2 ns at ff) against the skew, the
  hold time, 0.05 ns of uncertainty and the 0.12 ns margin. Under the
  sign-off's derates the capture clock of the 75 shift endpoints comes 0.030
  to 0.163 ns after the launch clock (0.064 ns on average), which is the
  spread of the gated groups and the 0.1 ns that the gates' tap is aligned
  below the free taps. It is not an imbalance of one branch: it is the
  tree's skew, within its limit, seen by paths with no logic.
* **Input ports.** The input budgets put the data at the ports at the mean
  clock arrival; ``eq_data`` into the ingress skid register and the APB
  write data into the descriptor registers then need delay at ff.

The margin of 0.12 ns on top of that is the stage's allowance for what
routing moves; it was not traced here.

What was tried and what is open
-------------------------------

One mode for each corner, so that the fast corner gets its own derates as
in the sign-off, was tried on the same tree database with OpenSTA's modes
(``read_sdc -mode`` for each role, then ``define_scene`` for each corner on
its mode). Before any repair it reported -2.49 ns of setup slack on ``clk``
at ss and -2.74 ns of hold at ff, so the constraints were not in force as
in the single session (the port budgets read the clock's mean arrival,
which the script did not take per mode); ``repair_timing -hold`` then
inserted 98 buffers against those figures. The setup was not pursued this
session, and the flow still times ff with the slow derates. The fix at the
cause is open: a mode for each corner in every stage that repairs timing,
checked against the sign-off's figures before it replaces the present
session.

The fix at the cause followed without modes: the fast corner's views are
read as Liberty copies scaled by the fast role's derates over the slow
role's, which took the tree stage's hold buffers from 496 to 157 on
route_21's tree (run derates_23).
