module nakhodka_drm
  import nakhodka_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [71:0] eq_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_last,
  output logic [47:0] dec_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        apb_rst_n;

  logic        push;
  descriptor_t push_desc;
  logic [2:0]  fifo_level;
  logic        fifo_full;
  logic        core_ready;
  logic        desc_valid;
  descriptor_t desc;
  logic        desc_pop;

  logic        win_valid;
  window_t     win;
  logic        win_ready;
  logic        llr_valid;
  logic [3:0]  llr_count;
  logic [63:0] llr_data;
  logic [3:0]  llr_taken;

  logic        event_last;
  logic        event_index;
  logic        event_count;
  logic        event_block_done;
  logic [3:0]  core_events;
  logic        core_flush;

  // resets
  reset_sync u_core_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .test_mode  (test_mode),
    .async_rst_n(presetn),
    .rst_n      (apb_rst_n)
  );

  // apb side
  apb_regs u_apb_regs (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .irq        (apb_irq),
    .push       (push),
    .push_desc  (push_desc),
    .fifo_level (fifo_level),
    .fifo_full  (fifo_full),
    .core_ready (core_ready),
    .core_events(core_events)
  );

  desc_fifo u_desc_fifo (
    .pclk       (pclk),
    .write_rst_n(apb_rst_n),
    .push       (push),
    .push_desc  (push_desc),
    .level      (fifo_level),
    .full       (fifo_full),
    .ready      (core_ready),
    .clk        (clk),
    .read_rst_n (core_rst_n),
    .read_flush (core_flush),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_pop   (desc_pop)
  );

  event_sync #(
    .WIDTH(4)
  ) u_event_sync (
    .source_clk  (clk),
    .source_rst_n(core_rst_n),
    .source_flush(core_flush),
    .source_pulse({event_count, event_index, event_last, event_block_done}),
    .target_clk  (pclk),
    .target_rst_n(apb_rst_n),
    .target_ready(core_ready),
    .target_pulse(core_events)
  );

  // core
  symbol_path u_symbol_path (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .eq_valid   (eq_valid),
    .eq_ready   (eq_ready),
    .eq_data    (eq_data),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_pop   (desc_pop),
    .win_valid  (win_valid),
    .win        (win),
    .win_ready  (win_ready),
    .llr_valid  (llr_valid),
    .llr_count  (llr_count),
    .llr_data   (llr_data),
    .llr_taken  (llr_taken),
    .event_last (event_last),
    .event_index(event_index),
    .event_count(event_count)
  );

  soft_path #(
    .LANES(LANES)
  ) u_soft_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .win_valid       (win_valid),
    .win             (win),
    .win_ready       (win_ready),
    .llr_valid       (llr_valid),
    .llr_count       (llr_count),
    .llr_data        (llr_data),
    .llr_taken       (llr_taken),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .event_block_done(event_block_done)
  );

  // the flow stitches the chains and drives scan_out
  assign scan_out = '0;

endmodule
