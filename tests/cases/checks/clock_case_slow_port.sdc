create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {pclk data_in}]

# a slow edge on the core clock's port net
set_input_transition 0.9 [get_ports clk]
