module sram_1024x8 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] macro_read_data;
  logic       read_pending;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // dout1 is launched after the falling edge, so it is captured here on the
  // next rising edge and read data arrives two cycles after the address
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
