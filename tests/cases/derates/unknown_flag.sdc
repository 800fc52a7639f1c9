# bad input for flow/derates.tcl: a derate kind that the Liberty copies cannot carry
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_check 1.05
