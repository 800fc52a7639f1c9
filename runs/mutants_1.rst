mutants_1: the netlist as Yosys reads it differed from the RTL
==============================================================

The first run of the sign-off command's mutant check (``--only
lock,design,bench,mutants``) failed before drawing any mutant, because every
bench run failed on the unmutated design as Yosys reads it, while the same
runs passed on the RTL in Verilator:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 102 s
         error run: with no mutant on, run test=workload of nakhodka_drm_tb does
         not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR
         [48093.8 ns, clk cycle 3847] decoder beat 0: expected last 0 data
         11f3f44023ad, got last 0 data 19001ded21ad

Every run failed on its first decoder beat. Replacing one module at a time of
``soft_path`` with its Yosys reading isolated ``readout``, and a comparison of
the two simulations' waveforms showed the first difference on
``read_address``. The priming read of a block fetched word 0 of bank 6 instead
of the word holding d2 of step 0. The address mux wrote
``bank_address[10*item_bank[item] +: 10]`` with a bank number held in a
signal, which Yosys read as a constant zero. The mux was rewritten as a loop
over banks with constant part-selects (commit e4b4aa2).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench on the Yosys reading, 12 runs
     - 0 passed
     - 12 passed
   * - mutants, all (bar 85%)
     - not drawn
     - 26 of 30 caught, then 29 of 30 with three new tests
   * - mutants, control logic (bar 70%)
     - not drawn
     - 20 of 20 caught

The four survivors of the second run were these:

- a gain-table flag for OFDM symbol 0, which no case used
- the de-rate-matcher's new-block register, seen only when a window's first
  lane group is held
- readout's launch valid, seen only when a reset pulse falls between two
  clock edges in test mode
- the gain table's ``update_valid`` without reset

Tests were added for the first three, which they now kill. The last survives.
It changes the design only until the first
clock edge after reset asserts, and its one lasting effect (a spurious table
store in test mode) is overwritten by the next window's first beat before
anything reads it. No test at the ports has been found that shows it.
