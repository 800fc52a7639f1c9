# bad input for flow/derates.tcl: no early cell derate for the role
if {$::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -late -cell_delay 1.113
} else {
    set_timing_derate -late -cell_delay 1.05
}
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
