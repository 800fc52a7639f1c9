bind soft_path soft_buffer_order u_soft_buffer_order (
  .clk              (clk),
  .rst_n            (rst_n),
  .issue            (u_derate_matcher.issue),
  .issue_word       (u_derate_matcher.issue_word),
  .lane_read_enable (lane_read_enable),
  .lane_read_address(lane_read_address),
  .bank_read_enable ({u_soft_buffer.u_bank7.read_enable, u_soft_buffer.u_bank6.read_enable,
                      u_soft_buffer.u_bank5.read_enable, u_soft_buffer.u_bank4.read_enable,
                      u_soft_buffer.u_bank3.read_enable, u_soft_buffer.u_bank2.read_enable,
                      u_soft_buffer.u_bank1.read_enable, u_soft_buffer.u_bank0.read_enable}),
  .bank_read_address({u_soft_buffer.u_bank7.read_address, u_soft_buffer.u_bank6.read_address,
                      u_soft_buffer.u_bank5.read_address, u_soft_buffer.u_bank4.read_address,
                      u_soft_buffer.u_bank3.read_address, u_soft_buffer.u_bank2.read_address,
                      u_soft_buffer.u_bank1.read_address, u_soft_buffer.u_bank0.read_address}),
  .write_enable     (write_enable),
  .write_address    (write_address)
);

bind nakhodka_drm crossing_edges u_crossing_edges (
  .clk        (clk),
  .rst_n      (rst_n),
  .pclk       (pclk),
  .presetn    (presetn),
  .desc_valid (desc_valid),
  .desc       (desc),
  .fifo_level (fifo_level),
  .fifo_full  (fifo_full),
  .core_ready (core_ready),
  .core_events(core_events)
);
