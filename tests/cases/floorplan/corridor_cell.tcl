# one buffer moved into the south corridor
set block [ord::get_db_block]
set buffer [$block findInst sram_input_1_buffer]
set core [$block getCoreArea]
$buffer setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 5440}]
