place_1: first placement of the full design
===========================================

The full RTL at eight lanes was synthesized through ORFS (hierarchical, slang
front end, ``ABC_AREA = 1``, empty adder map, ``-noabc``) against the long-life
slow-corner Liberty, then taken through the project's floorplan, power grid,
scan replacement and placement stages at eight threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis, macros included
     - 38,787
   * - standard-cell area after synthesis
     - 0.318 mm2
   * - cells after placement, taps excluded
     - 40,272 (6,582 scan flip-flops)
   * - core, die
     - 3,341.90 x 1,670.08 um, 3,362.14 x 1,691.84 um
   * - utilization at floorplan with taps, at placement
     - 46.00%, 47.31%
   * - spine between the macro rows
     - y = 656.6 to 1,038.1 um (382 um)
   * - stage times (8 threads)
     - synthesis 110 s, floorplan 6 s, power grid 20 s, placement 1,106 s

The lane count was set from the cell counts. Synthesized alone, soft_path
had 11,250 cells and 3,261 flip-flops at eight lanes and 14,204 cells and
4,001 flip-flops at four, mostly because four lanes double the written
flags. Eight lanes therefore give the whole block fewer
cells, nearer the planned 34,000, and keep the throughput goal at 1,990 REs per
1,000 cycles, so ``DEFAULT_LANES`` is 8.

Setup at ss_100C_1v60 with ideal clocks is met with +0.170 ns on ``clk`` and
+2.20 ns on ``pclk``. The worst path runs from ``eq_valid`` (5.0 ns input
budget) through ingress into the load enable of the window descriptor
register in window control, which fans out to about 60 flip-flops through four
buffers:

.. code-block:: text

   Startpoint: eq_valid (input port clocked by clk)
   Endpoint: u_symbol_path/u_window_ctrl/current[30]$_DFFE_PP_
     5.000    5.000 ^ input external delay
     ...
    26    0.136    0.591    0.878   10.469 ^ place5050/X (sky130_fd_sc_hd__buf_4)
                                    11.287   data arrival time
                                    11.457   data required time
                                     0.170   slack (MET)

This path is the first to watch once the clock tree adds skew, because the
descriptor is taken in the cycle after the last beat of a window. Hold and
the clock targets are not meaningful with ideal clocks and were not judged.
``signoff run --early`` on this database passed lock, sdc, constrained,
exceptions and the tap rule in both modes, with a note that 13,164 scan pins
have no driver until the chains are stitched.

.. image:: place_1.png
   :width: 600
