module window_setup
  import nakhodka_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_valid,
  input  window_t     win,
  output logic        win_ready,

  output logic        setup_valid,
  input  logic        setup_take,
  output logic        harq,
  output logic        new_block,
  output logic        final_window,
  output logic [10:0] k,
  output logic [11:0] e,
  output logic [5:0]  rows,
  output logic [7:0]  rows_2,
  output logic [7:0]  rows_3,
  output logic [7:0]  rows_4,
  output logic [11:0] systematic_high,
  output logic [11:0] interlaced_start,
  output logic [11:0] interlaced_high,
  output logic [11:0] buffer_size,
  output logic [31:0] dummy_columns,
  output logic [31:0] shifted_dummy_columns,
  output logic [11:0] start_position,
  output logic [2:0]  start_offset,
  output logic        start_interlaced,
  output logic [5:0]  start_column,
  output logic [7:0]  start_distance
);

  // rows of the subblock interleaver
  logic          first_valid;
  window_t       first_window;
  logic [5:0]    first_rows;
  logic [10:0]   rounded;

  logic          running;

  // win_ready stays low while the core is in reset
  assign win_ready = running & ~first_valid;
  assign rounded   = win.k + 11'd35;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (win_valid & win_ready) begin
      first_valid <= 1'b1;
    end else if (~setup_valid) begin
      first_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid & win_ready) begin
      first_window <= win;
      first_rows   <= rounded[10:5];
    end
  end

  // sizes, k0 and dummy columns
  logic [11:0] r;
  logic [11:0] pi_size;
  logic [4:0]  dummies;
  logic [11:0] k0;

  assign r       = 12'(first_rows);
  assign pi_size = r << 5;
  assign dummies = 5'(pi_size - 12'(first_window.k) - 12'd4);

  always_comb begin
    case (first_window.rv)
      2'd0:    k0 = r << 1;
      2'd1:    k0 = (r << 4) + (r << 3) + (r << 1);
      2'd2:    k0 = (r << 5) + (r << 4) + (r << 1);
      default: k0 = (r << 6) + (r << 3) + (r << 1);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else if (first_valid & ~setup_valid) begin
      setup_valid <= 1'b1;
    end else if (setup_take) begin
      setup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid & ~setup_valid) begin
      harq             <= first_window.harq;
      new_block        <= first_window.new_block;
      final_window     <= first_window.final_window;
      k                <= first_window.k;
      e                <= first_window.e;
      rows             <= first_rows;
      rows_2           <= 8'(r << 1);
      rows_3           <= 8'((r << 1) + r);
      rows_4           <= 8'(r << 2);
      systematic_high  <= r << 4;
      interlaced_start <= pi_size;
      interlaced_high  <= r << 6;
      buffer_size      <= (r << 6) + pi_size;
      for (int column = 0; column < 32; column++) begin
        dummy_columns[column]         <= bit_reverse(5'(column)) < dummies;
        shifted_dummy_columns[column] <= {1'b0, bit_reverse(5'(column))} + 6'd1 < {1'b0, dummies};
      end
      start_position   <= k0 & ~12'(LANES - 1);
      start_offset     <= 3'(k0 & 12'(LANES - 1));
      start_interlaced <= first_window.rv[1];
      start_column     <= column_of_rv(first_window.rv);
      if (first_window.rv[1]) begin
        start_distance <= 8'(k0[2:1] & 2'((LANES - 1) >> 1));
      end else begin
        start_distance <= 8'(k0[2:0] & 3'(LANES - 1));
      end
    end
  end

  // k0 is the start of column 2, 26, 9 or 21 of its part
  function automatic logic [5:0] column_of_rv(input logic [1:0] rv);
    case (rv)
      2'd0:    return 6'd2;
      2'd1:    return 6'd26;
      2'd2:    return 6'd9;
      default: return 6'd21;
    endcase
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endmodule
