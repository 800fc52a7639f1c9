source flow/setup.tcl
source flow/stages.tcl
open_stage 6_final

# power pins stay out of the netlist, as in the synthesized one
write_verilog $build/6_final.v
write_def $build/6_final.def
check_placement -verbose
report_design_area
