# the first SRAM input buffer moved to the middle of the spine
set block [ord::get_db_block]
set buffer [$block findInst sram_input_0_buffer]
set core [$block getCoreArea]
$buffer setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
