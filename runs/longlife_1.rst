longlife_1: the long-life view refuses a loosening settings file
=================================================================

The long-life view used to lift the SRAM address and mask pins' 0.04 ns
``max_transition`` to 0.5 ns, which made the view looser than the kit at six
bus groups. The lift now lives in ``flow/sram_lift.tcl``, whose copies only the
flow stages read, and ``flow/longlife.tcl`` compares every figure it derives
with the kit's before it writes anything.

To see that comparison refuse, ``make longlife-selftest`` ran the script with
``tests/cases/longlife/loosening.tcl``, which replaces the tightening procedure
with one that takes the larger of the kit's figure and the limit, and halves
the trunk factor. The script printed (the eight Liberty lines are shortened to
three here):

.. code-block:: text

   longlife: sky130_fd_sc_hd__ss_100C_1v60.lib max_transition held to 1.0 ns, 0 values changed
   longlife: sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib max_transition held to 1.0 ns, 4 values changed
   longlife: trunk met4 width 0.150 spacing 0.150
   longlife: trunk met5 width 0.800 spacing 0.800
   longlife: looser than the kit: sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib line 33 max_transition 1.0 above the kit's 0.5
   longlife: looser than the kit: sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib line 188 max_transition 1.0 above the kit's 0.04
   longlife: looser than the kit: sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib line 427 max_transition 1.0 above the kit's 0.04
   longlife: looser than the kit: trunk met4 width 0.150 below the layer minimum 0.3
   longlife: looser than the kit: trunk met5 spacing 0.800 below the layer minimum 1.6
   longlife: 12 figures looser than the kit, nothing written
   FAIL

The script exited with status 1 and wrote nothing. Without the
settings file it wrote the view, and the three cell libraries, both SRAM
abstracts and the trunk rule came out byte for byte as before. The SRAM
Liberty copies now equal the kit's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAM addr0, addr1, wmask0 ``max_transition``, long-life view
     - 0.5 ns
     - 0.04 ns (kit)
   * - the same pins, flow stages
     - 0.5 ns
     - 1.0 ns
   * - cell ``max_transition`` above 1.0 ns, long-life view
     - 1.0 ns at 1,762 places per corner
     - unchanged
   * - trunk met4, met5 (width and spacing)
     - 0.600, 3.200 um
     - unchanged

The lifted copies changed from 0.5 to 1.0 ns, the data limit that sign-off
holds these pins to. The flow then ran from synthesis (on the long-life SRAM
views) through the clock tree at four threads, its stages on the lifted
copies (views_1). No stage stopped on RSZ-0090, placement took 599 s, and the
repaired tree closed setup at +0.078 ns (ss_100C_1v60) and hold at +0.120 ns
(ff_n40C_1v95), against +0.223 and +0.120 ns for the tree database of the
main branch. Nothing of views_1 was routed, so the effect of the 1.0 ns limit
on the SRAM input nets after routing is unchecked.
