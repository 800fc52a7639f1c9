module desc_fifo
  import nakhodka_pkg::*;
(
  input  logic        pclk,
  input  logic        write_rst_n,
  input  logic        push,
  input  descriptor_t push_desc,
  output logic [2:0]  level,
  output logic        full,
  output logic        ready,

  input  logic        clk,
  input  logic        read_rst_n,
  output logic        desc_valid,
  output descriptor_t desc,
  input  logic        desc_pop
);

  descriptor_t words [4];

  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] write_gray_sync;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] read_gray_sync;
  logic [2:0] read_bin_sync;
  logic [2:0] write_next;
  logic [2:0] read_next;

  // write side, pclk
  assign read_bin_sync[2] = read_gray_sync[2];
  assign read_bin_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_bin_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];
  assign level = write_bin - read_bin_sync;
  assign full = level[2];

  // pushes arrive only when the FIFO is ready and not full
  assign write_next = write_bin + 3'd1;

  always_ff @(posedge pclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (push) begin
      words[write_bin[1:0]] <= push_desc;
    end
  end

  // The read side's reset output is sampled so that pushes wait until the
  // core side has also left reset.
  sync_2ff u_ready_sync (
    .clk  (pclk),
    .rst_n(write_rst_n),
    .d    (read_rst_n),
    .q    (ready)
  );

  sync_2ff #(
    .WIDTH(3)
  ) u_read_sync (
    .clk  (pclk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  // read side, clk
  sync_2ff #(
    .WIDTH(3)
  ) u_write_sync (
    .clk  (clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign desc_valid = read_gray != write_gray_sync;
  assign read_next = read_bin + 3'd1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (desc_pop) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // The head word was written at least two clk edges before write_gray_sync
  // showed it, and it holds until it is popped.
  assign desc = words[read_bin[1:0]];

endmodule
