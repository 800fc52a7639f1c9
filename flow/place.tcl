source flow/setup.tcl
open_stage 3_pdn
read_sdc constraints/func.sdc

# scan_en is left free in the flow, so that its net is buffered and shift
# paths see repair. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]

# wires and cells
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# scan flops
set_dft_config -max_chains 8
scan_replace

# conb_1 beside o21ai_0 or and3_1 breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global placement, pins, and again with the pins in place
set density 0.55
global_placement -skip_io -density $density
constrain_pins [block_property spine_low] [block_property spine_high] [block_property pin_middle]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 4
global_placement -density $density -timing_driven
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# electrical and timing repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose
save_stage 4_place

# reports at ss_100C_1v60 with the long-life derates
estimate_parasitics -placement
set report $build/4_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_design_area >> $report
puts "place: timing report in $report"
report_tns
report_wns
report_design_area

write_def $build/4_place.def
