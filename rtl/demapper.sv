module demapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] gain_total,

  input  logic        beat_valid,
  input  logic        beat_qam16,
  input  logic        beat_pair,
  input  logic [3:0]  beat_shift,
  input  logic [7:0]  beat_bits,
  input  logic [31:0] re0_sum,
  input  logic [31:0] re1_sum,

  output logic        llr_valid,
  output logic [3:0]  llr_count,
  output logic [63:0] llr_data
);

  // threshold floor(81 G / 128), formed while the combiner adds
  logic [22:0] gain_scaled;
  logic [15:0] threshold;

  assign gain_scaled = {1'b0, gain_total, 6'd0} + {3'd0, gain_total, 4'd0} + {7'd0, gain_total};

  always_ff @(posedge clk) begin
    threshold <= gain_scaled[22:7];
  end

  // operands, either a sum or the magnitude that is taken from the threshold
  logic [7:0][16:0] operand_in;
  logic [7:0][16:0] operand;
  logic [7:0]       margin_in;
  logic [7:0]       margin;
  logic [15:0]      operand_threshold;
  logic             operand_valid;
  logic [3:0]       operand_shift;
  logic [7:0]       operand_bits;
  logic [3:0]       operand_count;
  logic [3:0]       count;

  function automatic logic [16:0] widen(input logic [15:0] sample);
    return {sample[15], sample};
  endfunction

  function automatic logic [16:0] magnitude(input logic [15:0] sample);
    return sample[15] ? 17'd0 - widen(sample) : widen(sample);
  endfunction

  function automatic logic [17:0] extend(input logic [16:0] value);
    return {value[16], value};
  endfunction

  always_comb begin
    operand_in[0] = widen(re0_sum[15:0]);
    operand_in[1] = widen(re0_sum[31:16]);
    operand_in[2] = beat_qam16 ? magnitude(re0_sum[15:0]) : widen(re1_sum[15:0]);
    operand_in[3] = beat_qam16 ? magnitude(re0_sum[31:16]) : widen(re1_sum[31:16]);
    operand_in[4] = widen(re1_sum[15:0]);
    operand_in[5] = widen(re1_sum[31:16]);
    operand_in[6] = magnitude(re1_sum[15:0]);
    operand_in[7] = magnitude(re1_sum[31:16]);
    margin_in     = {2'b11, 2'b00, beat_qam16, beat_qam16, 2'b00};
  end

  always_comb begin
    if (beat_qam16) begin
      count = beat_pair ? 4'd8 : 4'd4;
    end else begin
      count = beat_pair ? 4'd4 : 4'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      operand[i] <= operand_in[i];
    end
    margin            <= margin_in;
    operand_threshold <= threshold;
    operand_shift     <= beat_shift;
    operand_bits      <= beat_bits;
    operand_count     <= count;
  end

  // soft value plus rounding offset, 18 bits two's complement
  logic [7:0][17:0] rounded;
  logic             rounded_valid;
  logic [3:0]       rounded_shift;
  logic [7:0]       rounded_bits;
  logic [3:0]       rounded_count;
  logic [17:0]      offset;
  logic [17:0]      level;

  assign offset = (operand_shift == 4'd0) ? 18'd0 : 18'd1 << (operand_shift - 4'd1);
  assign level  = {2'b00, operand_threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (margin[j]) begin
        rounded[j] <= level - {1'b0, operand[j]} + offset;
      end else begin
        rounded[j] <= extend(operand[j]) + offset;
      end
    end
    rounded_shift <= operand_shift;
    rounded_bits  <= operand_bits;
    rounded_count <= operand_count;
  end

  // shift, saturate and descramble
  logic signed [17:0] shifted [8];
  logic signed [7:0]  limited [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      shifted[j] = $signed(rounded[j]) >>> rounded_shift;
      if (shifted[j] > 18'sd127) begin
        limited[j] = 8'sd127;
      end else if (shifted[j] < -18'sd127) begin
        limited[j] = -8'sd127;
      end else begin
        limited[j] = shifted[j][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_count <= '0;
    end else begin
      llr_valid <= rounded_valid;
      llr_count <= rounded_valid ? rounded_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      llr_data[8*j +: 8] <= rounded_bits[j] ? -limited[j] : limited[j];
    end
  end

endmodule
