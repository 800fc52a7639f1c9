source flow/setup.tcl
source flow/stages.tcl
open_stage 6_eco_routed

# fill where the ECO took it out, and the supplies of the new cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
save_stage 6_final
