module soft_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,

  input  logic [7:0]  readout_enable,
  input  logic [79:0] readout_address,
  input  logic [7:0]  lane_read_enable,
  input  logic [9:0]  lane_read_address,

  output logic [63:0] read_data
);

  logic [7:0]  read_enable;
  logic [79:0] read_address;

  // port 1, the turns keep readout and lanes on separate banks
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_enable[bank] = readout_enable[bank] | lane_read_enable[bank];
      if (readout_enable[bank]) begin
        read_address[10*bank +: 10] = readout_address[10*bank +: 10];
      end else begin
        read_address[10*bank +: 10] = lane_read_address;
      end
    end
  end

  sram_1024x8 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[0]),
    .write_address(write_address),
    .write_data   (write_data[7:0]),
    .read_enable  (read_enable[0]),
    .read_address (read_address[9:0]),
    .read_data    (read_data[7:0])
  );

  sram_1024x8 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[1]),
    .write_address(write_address),
    .write_data   (write_data[15:8]),
    .read_enable  (read_enable[1]),
    .read_address (read_address[19:10]),
    .read_data    (read_data[15:8])
  );

  sram_1024x8 u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[2]),
    .write_address(write_address),
    .write_data   (write_data[23:16]),
    .read_enable  (read_enable[2]),
    .read_address (read_address[29:20]),
    .read_data    (read_data[23:16])
  );

  sram_1024x8 u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[3]),
    .write_address(write_address),
    .write_data   (write_data[31:24]),
    .read_enable  (read_enable[3]),
    .read_address (read_address[39:30]),
    .read_data    (read_data[31:24])
  );

  sram_1024x8 u_bank4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[4]),
    .write_address(write_address),
    .write_data   (write_data[39:32]),
    .read_enable  (read_enable[4]),
    .read_address (read_address[49:40]),
    .read_data    (read_data[39:32])
  );

  sram_1024x8 u_bank5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[5]),
    .write_address(write_address),
    .write_data   (write_data[47:40]),
    .read_enable  (read_enable[5]),
    .read_address (read_address[59:50]),
    .read_data    (read_data[47:40])
  );

  sram_1024x8 u_bank6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[6]),
    .write_address(write_address),
    .write_data   (write_data[55:48]),
    .read_enable  (read_enable[6]),
    .read_address (read_address[69:60]),
    .read_data    (read_data[55:48])
  );

  sram_1024x8 u_bank7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable[7]),
    .write_address(write_address),
    .write_data   (write_data[63:56]),
    .read_enable  (read_enable[7]),
    .read_address (read_address[79:70]),
    .read_data    (read_data[63:56])
  );

endmodule
