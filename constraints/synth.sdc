# Clocks only, because synthesis maps without ABC and takes its delay target
# from ABC_CLOCK_PERIOD_IN_PS.

create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
