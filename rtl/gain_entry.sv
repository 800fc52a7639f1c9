module gain_entry (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] value_in,
  output logic [15:0] value
);

  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value <= value_in;
  end

endmodule
