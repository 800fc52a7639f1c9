source flow/setup.tcl
source flow/stages.tcl
open_stage $::env(EXTRACT_STAGE)
extract_corner $::env(EXTRACT_CORNER) $::env(EXTRACT_SPEF)
