module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        demap,
  input  logic        restart,
  input  logic        pair,
  input  logic        qam16,
  input  logic [30:0] c_init,
  output logic [7:0]  bits
);

  localparam int NC = 1600;

  // x1 at c(0), that is x1(NC) to x1(NC + 30)
  function automatic logic [30:0] x1_start();
    logic [30:0] x;
    x = 31'd1;
    for (int n = 0; n < NC; n++) begin
      x = {x[0] ^ x[3], x[30:1]};
    end
    return x;
  endfunction

  // bits [31 j +: 31] hold the c_init bits whose sum is x2(NC + j)
  function automatic logic [960:0] x2_matrix();
    logic [960:0] rows;
    logic [30:0]  feedback;
    for (int j = 0; j < 31; j++) begin
      rows[31*j +: 31] = 31'd1 << j;
    end
    for (int n = 0; n < NC; n++) begin
      feedback = rows[0 +: 31] ^ rows[31 +: 31] ^ rows[62 +: 31] ^ rows[93 +: 31];
      rows = {feedback, rows[960:31]};
    end
    return rows;
  endfunction

  function automatic logic [38:0] extend_x1(input logic [30:0] x);
    logic [38:0] extended;
    extended = {8'd0, x};
    for (int i = 0; i < 8; i++) begin
      extended[31+i] = extended[i+3] ^ extended[i];
    end
    return extended;
  endfunction

  function automatic logic [38:0] extend_x2(input logic [30:0] x);
    logic [38:0] extended;
    extended = {8'd0, x};
    for (int i = 0; i < 8; i++) begin
      extended[31+i] = extended[i+3] ^ extended[i+2] ^ extended[i+1] ^ extended[i];
    end
    return extended;
  endfunction

  localparam logic [30:0]        X1_START  = x1_start();
  localparam logic [960:0]       X2_MATRIX = x2_matrix();

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_source;
  logic [30:0] x2_source;
  logic [30:0] x2_loaded;
  logic [38:0] x1_long;
  logic [38:0] x2_long;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  // x2 from c_init
  always_comb begin
    for (int j = 0; j < 31; j++) begin
      x2_loaded[j] = ^(X2_MATRIX[31*j +: 31] & c_init);
    end
  end

  assign x1_source = restart ? X1_START : x1;
  assign x2_source = restart ? x2_loaded : x2;

  // eight more positions of both sequences
  assign x1_long = extend_x1(x1_source);
  assign x2_long = extend_x2(x2_source);

  assign bits = x1_source[7:0] ^ x2_source[7:0];

  // step by the beat's 2, 4 or 8 llrs
  always_comb begin
    case ({qam16, pair})
      2'b00: begin
        x1_next = x1_long[32:2];
        x2_next = x2_long[32:2];
      end
      2'b11: begin
        x1_next = x1_long[38:8];
        x2_next = x2_long[38:8];
      end
      default: begin
        x1_next = x1_long[34:4];
        x2_next = x2_long[34:4];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else if (advance && demap) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

endmodule
