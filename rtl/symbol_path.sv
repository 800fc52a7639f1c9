module symbol_path
  import nakhodka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [71:0] eq_data,

  input  logic        desc_valid,
  input  descriptor_t desc,
  output logic        desc_pop,

  output logic        win_valid,
  output window_t     win,
  input  logic        win_ready,

  output logic        llr_valid,
  output logic [3:0]  llr_count,
  output logic [63:0] llr_data,
  input  logic [3:0]  llr_taken,

  output logic        event_last,
  output logic        event_index,
  output logic        event_count
);

  logic        window_end;
  logic        window_held_next;
  logic        window_handed;
  descriptor_t current;

  window_ctrl u_window_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_pop        (desc_pop),
    .win_valid       (win_valid),
    .win             (win),
    .win_ready       (win_ready),
    .window_end      (window_end),
    .window_held_next(window_held_next),
    .window_handed   (window_handed),
    .current         (current)
  );

  logic        advance;
  logic [47:0] beat_samples;
  logic [11:0] beat_gain;
  logic [2:0]  beat_rb;
  logic [3:0]  beat_symbol;
  logic [9:0]  beat_index;
  logic        beat_pair;
  logic        beat_gain_first;
  logic        beat_opening;
  logic        beat_read_sum;
  logic        beat_write_sum;
  logic        beat_demap;
  logic        beat_restart;
  logic        beat_qam16;
  logic [3:0]  beat_shift;

  ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .eq_data         (eq_data),
    .window_held_next(window_held_next),
    .window_handed   (window_handed),
    .window_load     (desc_pop),
    .load_n_re       (desc.n_re),
    .load_n_sub      (desc.n_sub),
    .n_re            (current.n_re),
    .qam16           (current.qam16),
    .llr_shift       (current.llr_shift),
    .window_end      (window_end),
    .llr_taken       (llr_taken),
    .event_last      (event_last),
    .event_index     (event_index),
    .event_count     (event_count),
    .advance         (advance),
    .beat_samples    (beat_samples),
    .beat_gain       (beat_gain),
    .beat_rb         (beat_rb),
    .beat_symbol     (beat_symbol),
    .beat_index      (beat_index),
    .beat_pair       (beat_pair),
    .beat_gain_first (beat_gain_first),
    .beat_opening    (beat_opening),
    .beat_read_sum   (beat_read_sum),
    .beat_write_sum  (beat_write_sum),
    .beat_demap      (beat_demap),
    .beat_restart    (beat_restart),
    .beat_qam16      (beat_qam16),
    .beat_shift      (beat_shift)
  );

  // c_init comes from the held window, which always owns the restart beat
  // because the port runs at most two beats ahead of the skid buffer output
  // and a subframe of at least 24 REs has at least 12 beats
  logic [7:0] scramble_bits;

  descrambler u_descrambler (
    .clk    (clk),
    .rst_n  (rst_n),
    .advance(advance),
    .demap  (beat_demap),
    .restart(beat_restart),
    .pair   (beat_pair),
    .qam16  (beat_qam16),
    .c_init (current.c_init),
    .bits   (scramble_bits)
  );

  logic [31:0] re0_sum;
  logic [31:0] re1_sum;

  combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .beat_samples  (beat_samples),
    .beat_index    (beat_index),
    .beat_pair     (beat_pair),
    .beat_read_sum (beat_read_sum),
    .beat_write_sum(beat_write_sum),
    .re0_sum       (re0_sum),
    .re1_sum       (re1_sum)
  );

  logic [15:0] gain_total;

  gain_table u_gain_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .beat_gain      (beat_gain),
    .beat_rb        (beat_rb),
    .beat_symbol    (beat_symbol),
    .beat_gain_first(beat_gain_first),
    .beat_opening   (beat_opening),
    .beat_read_sum  (beat_read_sum),
    .beat_write_sum (beat_write_sum),
    .beat_demap     (beat_demap),
    .gain_total     (gain_total)
  );

  // demap side information, four cycles to meet the combiner sums
  logic        demap_valid;
  logic        demap_qam16;
  logic        demap_pair;
  logic [3:0]  demap_shift;
  logic [7:0]  demap_bits;

  delay_line #(
    .WIDTH(14),
    .DEPTH(4)
  ) u_demap_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid_in (advance & beat_demap),
    .data_in  ({beat_qam16, beat_pair, beat_shift, scramble_bits}),
    .valid_out(demap_valid),
    .data_out ({demap_qam16, demap_pair, demap_shift, demap_bits})
  );

  demapper u_demapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .gain_total(gain_total),
    .beat_valid(demap_valid),
    .beat_qam16(demap_qam16),
    .beat_pair (demap_pair),
    .beat_shift(demap_shift),
    .beat_bits (demap_bits),
    .re0_sum   (re0_sum),
    .re1_sum   (re1_sum),
    .llr_valid (llr_valid),
    .llr_count (llr_count),
    .llr_data  (llr_data)
  );

endmodule
