VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 25 ;
  - root_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10000 20400 ) N ;
  - near_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 16900 20400 ) N ;
  - delay_buffer_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 23800 20400 ) N ;
  - delay_buffer_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 30700 20400 ) N ;
  - delay_buffer_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 37600 20400 ) N ;
  - delay_buffer_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 44500 20400 ) N ;
  - delay_buffer_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 51400 20400 ) N ;
  - delay_buffer_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 58300 20400 ) N ;
  - delay_buffer_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 65200 20400 ) N ;
  - delay_buffer_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 72100 20400 ) N ;
  - delay_buffer_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 79000 20400 ) N ;
  - delay_buffer_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 85900 20400 ) N ;
  - delay_buffer_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 92800 20400 ) N ;
  - delay_buffer_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 99700 20400 ) N ;
  - delay_buffer_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 106600 20400 ) N ;
  - delay_buffer_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 113500 20400 ) N ;
  - delay_buffer_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 120400 20400 ) N ;
  - delay_buffer_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 127300 20400 ) N ;
  - delay_buffer_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 134200 20400 ) N ;
  - delay_buffer_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 141100 20400 ) N ;
  - delay_buffer_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 148000 20400 ) N ;
  - delay_buffer_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 154900 20400 ) N ;
  - far_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 161800 20400 ) N ;
  - apb_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 168700 20400 ) N ;
  - apb_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 175600 20400 ) N ;
END COMPONENTS
PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 100000 0 ) N ;
  - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
    + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 110000 0 ) N ;
  - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 120000 0 ) N ;
END PINS
NETS 28 ;
  - clk ( PIN clk ) ( root_buffer A ) ;
  - root_clock ( root_buffer X ) ( near_flop CLK ) ( delay_buffer_0 A ) ;
  - delay_clock_0 ( delay_buffer_0 X ) ( delay_buffer_1 A ) ;
  - delay_clock_1 ( delay_buffer_1 X ) ( delay_buffer_2 A ) ;
  - delay_clock_2 ( delay_buffer_2 X ) ( delay_buffer_3 A ) ;
  - delay_clock_3 ( delay_buffer_3 X ) ( delay_buffer_4 A ) ;
  - delay_clock_4 ( delay_buffer_4 X ) ( delay_buffer_5 A ) ;
  - delay_clock_5 ( delay_buffer_5 X ) ( delay_buffer_6 A ) ;
  - delay_clock_6 ( delay_buffer_6 X ) ( delay_buffer_7 A ) ;
  - delay_clock_7 ( delay_buffer_7 X ) ( delay_buffer_8 A ) ;
  - delay_clock_8 ( delay_buffer_8 X ) ( delay_buffer_9 A ) ;
  - delay_clock_9 ( delay_buffer_9 X ) ( delay_buffer_10 A ) ;
  - delay_clock_10 ( delay_buffer_10 X ) ( delay_buffer_11 A ) ;
  - delay_clock_11 ( delay_buffer_11 X ) ( delay_buffer_12 A ) ;
  - delay_clock_12 ( delay_buffer_12 X ) ( delay_buffer_13 A ) ;
  - delay_clock_13 ( delay_buffer_13 X ) ( delay_buffer_14 A ) ;
  - delay_clock_14 ( delay_buffer_14 X ) ( delay_buffer_15 A ) ;
  - delay_clock_15 ( delay_buffer_15 X ) ( delay_buffer_16 A ) ;
  - delay_clock_16 ( delay_buffer_16 X ) ( delay_buffer_17 A ) ;
  - delay_clock_17 ( delay_buffer_17 X ) ( delay_buffer_18 A ) ;
  - delay_clock_18 ( delay_buffer_18 X ) ( delay_buffer_19 A ) ;
  - delay_clock_19 ( delay_buffer_19 X ) ( far_flop CLK ) ;
  - pclk ( PIN pclk ) ( apb_buffer A ) ;
  - apb_clock ( apb_buffer X ) ( apb_flop CLK ) ;
  - data_in ( near_flop D ) ( far_flop D ) ( apb_flop D ) ( PIN data_in ) ;
  - near_out ( near_flop Q ) ;
  - far_out ( far_flop Q ) ;
  - apb_out ( apb_flop Q ) ;
END NETS
END DESIGN
