# bad input for flow/derates.tcl: a derate on instances, which a library copy cannot carry
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.2 [get_cells u_bank0]
