set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# core clock
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
set apb_period 40.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# transition limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# shift mode
# test_mode and scan_en are held high while the chains shift, which selects the
# reset bypass, the scan data input of every scan flop and open clock gates
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# long-life derates
if {$corner_role eq "slow"} {
    set cell_late 1.113
    set cell_early 0.95
    set sram_late 1.166
} else {
    set cell_late 1.05
    set cell_early 0.95
    set sram_late 1.10
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late -cell_delay $sram_late $srams
set_timing_derate -early -cell_delay 0.90 $srams

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# equalizer port
set eq_inputs [get_ports {eq_valid eq_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $eq_inputs
set_input_delay {*}$core_clock -min 0.0 $eq_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports eq_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports eq_ready]

# decoder port
set dec_outputs [get_ports {dec_valid dec_last dec_data[*]}]
set_input_delay {*}$core_clock -max 6.0 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 6.0 $dec_outputs
set_output_delay {*}$core_clock -min 0.0 $dec_outputs

# apb port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 16.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 18.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan port
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# resets
# in shift mode test_mode bypasses reset_sync, so rst_n and presetn reach the
# flops directly. They still change only while the clocks are stopped, so they
# are bounded to one shift period without clock latency and have no hold check
set resets [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# clock links
# The tester drives clk and pclk from one clock in phase, and with scan_en
# high the only paths between the two are the scan links (the lockup latch
# into the first pclk flop of its chain, and that chain's last pclk flop to
# its scan_out). They are timed as the synchronous transfers that they are,
# with clock latency and hold, so this mode has no crossing exception.
