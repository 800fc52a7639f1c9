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
  output logic        read_flush,
  output logic        desc_valid,
  output descriptor_t desc,
  input  logic        desc_pop
);

  descriptor_t [3:0] words;

  logic       apb_flush;
  logic       apb_flushed;
  logic       core_flush_sync;
  logic       core_flushed_sync;
  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] write_next;
  logic [2:0] read_gray_sync;
  logic [2:0] read_bin_sync;
  logic [2:0] count;

  logic       core_flush;
  logic       core_flushed;
  logic       apb_flush_sync;
  logic       apb_flushed_sync;
  logic       read_open;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] read_next;
  logic [2:0] write_gray_sync;

  // Each side raises its flush request from its own reset and holds it until
  // the other side has answered. The answering side clears its pointer on the
  // edge that raises the answer, so both pointers are zero once the handshake
  // has ended, whichever reset fell.

  // flush handshake, pclk side
  sync_2ff u_core_flush_sync (
    .clk  (pclk),
    .rst_n(write_rst_n),
    .d    (core_flush),
    .q    (core_flush_sync)
  );

  sync_2ff u_core_flushed_sync (
    .clk  (pclk),
    .rst_n(write_rst_n),
    .d    (core_flushed),
    .q    (core_flushed_sync)
  );

  always_ff @(posedge pclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      apb_flush <= 1'b1;
      apb_flushed <= 1'b0;
    end else begin
      apb_flush <= apb_flush && !core_flushed_sync;
      apb_flushed <= core_flush_sync;
    end
  end

  assign ready = !(apb_flush || apb_flushed || core_flush_sync || core_flushed_sync);

  // write side, pclk
  // A pointer that a reset has changed crosses in three stages and the flush
  // flag that changed with it in two, so the flag is seen after edge 2 or 3
  // and the pointer after edge 3 or 4. The reader gates by the flag without a
  // register, so it never acts on the new pointer alone.
  sync_3ff #(
    .WIDTH(3)
  ) u_read_sync (
    .clk  (pclk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  assign read_bin_sync[2] = read_gray_sync[2];
  assign read_bin_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_bin_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];
  assign count = write_bin - read_bin_sync;
  assign level = ready ? count : 3'd0;
  assign full = ready && count[2];

  // pushes arrive only when the FIFO is ready and not full
  assign write_next = write_bin + 3'd1;

  always_ff @(posedge pclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (core_flush_sync) begin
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

  // flush handshake, clk side
  sync_2ff u_apb_flush_sync (
    .clk  (clk),
    .rst_n(read_rst_n),
    .d    (apb_flush),
    .q    (apb_flush_sync)
  );

  sync_2ff u_apb_flushed_sync (
    .clk  (clk),
    .rst_n(read_rst_n),
    .d    (apb_flushed),
    .q    (apb_flushed_sync)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      core_flush <= 1'b1;
      core_flushed <= 1'b0;
    end else begin
      core_flush <= core_flush && !apb_flushed_sync;
      core_flushed <= apb_flush_sync;
    end
  end

  assign read_open = !(core_flush || core_flushed || apb_flush_sync || apb_flushed_sync);
  assign read_flush = !read_open;

  // read side, clk
  sync_3ff #(
    .WIDTH(3)
  ) u_write_sync (
    .clk  (clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign desc_valid = read_open && read_gray != write_gray_sync;
  assign read_next = read_bin + 3'd1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (apb_flush_sync) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (desc_pop) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // The head word was written at least three clk edges before write_gray_sync
  // showed it, and it holds until it is popped.
  assign desc = words[read_bin[1:0]];

endmodule
