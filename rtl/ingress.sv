module ingress
  import nakhodka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [71:0] eq_data,

  input  logic        window_held_next,
  input  logic        window_handed,
  input  logic        window_load,
  input  logic [9:0]  load_n_re,
  input  logic [4:0]  load_n_sub,
  input  logic [9:0]  n_re,
  input  logic        qam16,
  input  logic [3:0]  llr_shift,
  output logic        window_end,

  input  logic [3:0]  llr_taken,

  output logic        event_last,
  output logic        event_index,
  output logic        event_count,

  output logic        advance,
  output logic [47:0] beat_samples,
  output logic [11:0] beat_gain,
  output logic [2:0]  beat_rb,
  output logic [3:0]  beat_symbol,
  output logic [9:0]  beat_index,
  output logic        beat_pair,
  output logic        beat_gain_first,
  output logic        beat_opening,
  output logic        beat_read_sum,
  output logic        beat_write_sum,
  output logic        beat_demap,
  output logic        beat_restart,
  output logic        beat_qam16,
  output logic [3:0]  beat_shift
);

  typedef struct packed {
    logic [47:0] samples;
    logic [11:0] gain;
    logic [2:0]  rb;
    logic [3:0]  symbol;
    logic [9:0]  index;
    logic        pair;
    logic        gain_first;
    logic        opening;
    logic        read_sum;
    logic        write_sum;
    logic        demap;
    logic        restart;
    logic        qam16;
    logic [3:0]  shift;
    logic [3:0]  need;
  } beat_t;

  logic       accept;
  logic [9:0] re_count;
  logic [9:0] remaining;
  logic [3:0] subframe;
  logic [3:0] subframes_left;
  logic [2:0] previous_rb;
  logic [3:0] previous_symbol;
  logic       at_last;
  logic       at_penultimate;
  logic       last_subframe;
  logic       ends_subframe;
  logic       pair_in;
  beat_t      incoming;

  // subframe and RE position, with down counters so that the window end
  // and desc_pop follow eq_valid by a few gates
  assign accept         = eq_valid & eq_ready;
  assign pair_in        = eq_data[70];
  assign at_last        = remaining == 10'd1;
  assign at_penultimate = remaining == 10'd2;
  assign last_subframe  = subframes_left == 4'd0;
  assign ends_subframe  = at_last | (at_penultimate & pair_in);
  assign window_end     = accept & last_subframe & ends_subframe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_count        <= '0;
      remaining       <= '0;
      subframe        <= '0;
      subframes_left  <= '0;
      previous_rb     <= '0;
      previous_symbol <= '0;
    end else begin
      if (accept) begin
        if (ends_subframe) begin
          re_count       <= '0;
          remaining      <= n_re;
          subframe       <= subframe + 4'd1;
          subframes_left <= subframes_left - 4'd1;
        end else begin
          re_count  <= re_count + (pair_in ? 10'd2 : 10'd1);
          remaining <= remaining - (pair_in ? 10'd2 : 10'd1);
        end
        previous_rb     <= eq_data[66:64];
        previous_symbol <= eq_data[63:60];
      end
      if (window_load) begin
        re_count       <= '0;
        remaining      <= load_n_re;
        subframe       <= '0;
        subframes_left <= 4'(load_n_sub - 5'd1);
      end
    end
  end

  // beat faults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_last  <= 1'b0;
      event_index <= 1'b0;
      event_count <= 1'b0;
    end else begin
      event_last  <= accept & (eq_data[71] != ends_subframe);
      event_index <= accept & (eq_data[69:67] != subframe[2:0]);
      event_count <= accept & pair_in & at_last;
    end
  end

  // beat record
  assign incoming.samples    = eq_data[47:0];
  assign incoming.gain       = eq_data[59:48];
  assign incoming.rb         = eq_data[66:64];
  assign incoming.symbol     = eq_data[63:60];
  assign incoming.index      = re_count;
  assign incoming.pair       = pair_in & ~at_last;
  assign incoming.gain_first = (re_count == 10'd0) | (eq_data[66:64] != previous_rb) | (eq_data[63:60] != previous_symbol);
  assign incoming.opening    = (subframe == 4'd0) & (re_count == 10'd0);
  assign incoming.read_sum   = subframe != 4'd0;
  assign incoming.write_sum  = ~last_subframe;
  assign incoming.demap      = last_subframe;
  assign incoming.restart    = last_subframe & (re_count == 10'd0);
  assign incoming.qam16      = qam16;
  assign incoming.shift      = llr_shift;

  // llrs that the beat will put in the llr buffer
  logic [3:0] need;

  always_comb begin
    if (!last_subframe) begin
      need = 4'd0;
    end else if (qam16) begin
      need = incoming.pair ? 4'd8 : 4'd4;
    end else begin
      need = incoming.pair ? 4'd4 : 4'd2;
    end
  end

  assign incoming.need = need;

  // skid buffer
  beat_t      main;
  beat_t      skid;
  logic       main_valid;
  logic       skid_valid;
  logic       main_load;
  logic       skid_valid_next;
  logic       hold;
  logic [7:0] credit;

  assign main_load       = ~main_valid | advance;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      eq_ready   <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      eq_ready   <= window_held_next & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main <= skid_valid ? skid : incoming;
    end
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

  // llr credit and hand-off hold, where window_handed applies because a
  // restart beat in main always belongs to the held window
  logic [7:0] credit_kept;
  logic [7:0] credit_spent;

  assign hold    = ({4'd0, main.need} > credit) | (main.restart & ~window_handed);
  assign advance = main_valid & ~hold;

  assign credit_kept  = credit + {4'd0, llr_taken};
  assign credit_spent = credit_kept - {4'd0, main.need};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 8'(LLR_BUFFER_DEPTH);
    end else begin
      credit <= advance ? credit_spent : credit_kept;
    end
  end

  assign beat_samples    = main.samples;
  assign beat_gain       = main.gain;
  assign beat_rb         = main.rb;
  assign beat_symbol     = main.symbol;
  assign beat_index      = main.index;
  assign beat_pair       = main.pair;
  assign beat_gain_first = main.gain_first;
  assign beat_opening    = main.opening;
  assign beat_read_sum   = main.read_sum;
  assign beat_write_sum  = main.write_sum;
  assign beat_demap      = main.demap;
  assign beat_restart    = main.restart;
  assign beat_qam16      = main.qam16;
  assign beat_shift      = main.shift;

endmodule
