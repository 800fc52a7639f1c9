scan_bench_1: scan_in and scan_out in functional mode
=====================================================

``func.sdc`` moves the setup check from ``scan_in`` four core cycles on,
because OpenSTA keeps the check on every SCD pin while case analysis holds
``scan_en`` at 0. The relaxation rests on ``scan_in`` having no effect in
functional mode. The gate-level scan testbench now shows this on the scanned
netlist, together with ``scan_out`` held low by the and2 with ``test_mode``.

Functional phase
----------------

After the shift test, ``checks/scan_shift_tb.sv`` loads the LFSR pattern into
every chain of two copies of the netlist (``dut`` and ``twin``), drops
``scan_en`` and ``test_mode``, runs 16 functional cycles of ``clk`` and
``pclk``, and shifts both copies out. ``dut`` keeps ``scan_in`` at 0. The
twin's ``scan_in`` is 1 at every rising edge and 0 between, so a path from
``scan_in`` to any D input captures the opposite value. The two unloaded states
are compared bit for bit with ``!==``, and ``scan_out`` of both copies must be
0 at the middle and after the rising edge of every functional cycle
(``scan_out high`` counts the samples that were not, two per cycle and
copy). Resets are held inactive and every other input at 0, identical in
both copies.

Two copies are used instead of two passes through one copy. The SRAM contents
are not in the chains, and the first pass's writes would leave the second pass
reading different memory, which a comparison could not tell from a ``scan_in``
path. ``checks/scan_chains.tcl`` now writes both instances and connects
``scan_en`` and ``test_mode`` to the testbench instead of tying them high.

Result
------

The check ran as ``make scan-check SCAN_NETLIST=build/flow/4_1_scan.v`` on the
scanned netlist in the build folder (6,574 flip-flops in eight chains, an and2
with ``test_mode`` before each ``scan_out`` buffer, 3.4 minutes). No routed
netlist was at hand. The shift lines are unchanged, and the functional lines
read:

.. code-block:: text

   functional chain 0 length 822 changed 280 differing 0 scan_out high 0 ok
   functional chain 1 length 822 changed 6 differing 0 scan_out high 0 ok
   functional chain 2 length 822 changed 218 differing 0 scan_out high 0 ok
   functional chain 3 length 822 changed 117 differing 0 scan_out high 0 ok
   functional chain 4 length 822 changed 79 differing 0 scan_out high 0 ok
   functional chain 5 length 822 changed 16 differing 0 scan_out high 0 ok
   functional chain 6 length 821 changed 293 differing 0 scan_out high 0 ok
   functional chain 7 length 821 changed 183 differing 0 scan_out high 0 ok
   PASS

``changed`` counts the flip-flops whose unloaded state differs from the
pattern, so it shows how much of each chain the functional cycles moved.

Bad inputs
----------

The netlist was edited so that the D input of
``u_symbol_path/u_demapper/rounded[111]`` (chain 2, position 618, ungated
``clk``) takes ``scan_in_buffered_4``. The chain tracer and the shift test
still passed, and the functional phase failed at that flip-flop:

.. code-block:: text

   functional chain 2 length 822 changed 218 differing 1 first at flop 618 scan_out high 0 fail
   FAIL

Two small netlists under ``tests/cases/checks`` are refused in
``make checks-selftest`` for the same two reasons:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Line
   * - ``scan_functional_leak``
     - ``second_flop_2`` takes D from ``scan_in[2]``
     - ``functional chain 2 length 2 changed 2 differing 1 first at flop 1 scan_out high 0 fail``
   * - ``scan_out_ungated``
     - chain 0 reaches ``scan_out[0]`` without the and2, last flop's D tied high
     - ``functional chain 0 length 2 changed 0 differing 0 scan_out high 64 fail``

.. list-table:: Functional phase, scan_in held low against scan_in toggling
   :header-rows: 1

   * - Netlist
     - Chains compared
     - Flops that differ
     - scan_out high
   * - scanned netlist of the flow
     - 8
     - 0
     - 0
   * - the same with ``scan_in[4]`` wired to one D input
     - 8
     - 1 (chain 2, flop 618)
     - 0

Not covered
-----------

Verilator is a two-state simulator, so ``!==`` compares 0 and 1 only and an
unknown from ``scan_in`` would not be seen. One pattern and one ``scan_in``
waveform were run, for 16 cycles without delays. With the inputs idle, many
flip-flops hold their value through the cycles (6 changed in chain 1 and 16 in
chain 5), so a ``scan_in`` path into a flip-flop whose enable stays off, or
one that needs other inputs or state to open, can stay hidden. The SRAM
contents, the clock-gate latches and the lockup latch are seen only through
the flip-flops they feed. The netlist predates the comment change in
``func.sdc``, which does not alter the netlist.
