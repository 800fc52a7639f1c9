module combiner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic [47:0] beat_samples,
  input  logic [9:0]  beat_index,
  input  logic        beat_pair,
  input  logic        beat_read_sum,
  input  logic        beat_write_sum,

  output logic [31:0] re0_sum,
  output logic [31:0] re1_sum
);

  // RE n lives in C(n mod 2) at word n / 2, so a beat starting on an odd RE
  // puts its first RE in C1 and its second in C0 at the next word
  logic       c0_used;
  logic       c1_used;
  logic [8:0] c0_address;
  logic [8:0] c1_address;

  assign c0_used    = ~beat_index[0] | beat_pair;
  assign c1_used    = beat_index[0] | beat_pair;
  assign c0_address = beat_index[9:1] + {8'd0, beat_index[0]};
  assign c1_address = beat_index[9:1];

  // read request
  logic        request_c0_read;
  logic        request_c1_read;
  logic        request_c0_write;
  logic        request_c1_write;
  logic [8:0]  request_c0_address;
  logic [8:0]  request_c1_address;
  logic [47:0] request_samples;
  logic        request_odd;
  logic        request_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_c0_read  <= 1'b0;
      request_c1_read  <= 1'b0;
      request_c0_write <= 1'b0;
      request_c1_write <= 1'b0;
    end else begin
      request_c0_read  <= advance & beat_read_sum & c0_used;
      request_c1_read  <= advance & beat_read_sum & c1_used;
      request_c0_write <= advance & beat_write_sum & c0_used;
      request_c1_write <= advance & beat_write_sum & c1_used;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_c0_address <= c0_address;
      request_c1_address <= c1_address;
      request_samples    <= beat_samples;
      request_odd        <= beat_index[0];
      request_sum        <= beat_read_sum;
    end
  end

  // macro access
  logic [31:0] c0_read_data;
  logic [31:0] c1_read_data;
  logic        store_c0_write;
  logic        store_c1_write;
  logic [8:0]  store_c0_address;
  logic [8:0]  store_c1_address;
  logic [31:0] store_c0_word;
  logic [31:0] store_c1_word;

  sram_512x32 u_c0 (
    .clk          (clk),
    .write_enable (store_c0_write),
    .write_address(store_c0_address),
    .write_data   (store_c0_word),
    .read_enable  (request_c0_read),
    .read_address (request_c0_address),
    .read_data    (c0_read_data)
  );

  sram_512x32 u_c1 (
    .clk          (clk),
    .write_enable (store_c1_write),
    .write_address(store_c1_address),
    .write_data   (store_c1_word),
    .read_enable  (request_c1_read),
    .read_address (request_c1_address),
    .read_data    (c1_read_data)
  );

  // wait for read data
  logic        wait_c0_write;
  logic        wait_c1_write;
  logic [8:0]  wait_c0_address;
  logic [8:0]  wait_c1_address;
  logic [47:0] wait_samples;
  logic        wait_odd;
  logic        wait_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_c0_write <= 1'b0;
      wait_c1_write <= 1'b0;
    end else begin
      wait_c0_write <= request_c0_write;
      wait_c1_write <= request_c1_write;
    end
  end

  always_ff @(posedge clk) begin
    wait_c0_address <= request_c0_address;
    wait_c1_address <= request_c1_address;
    wait_samples    <= request_samples;
    wait_odd        <= request_odd;
    wait_sum        <= request_sum;
  end

  // add
  logic        add_c0_write;
  logic        add_c1_write;
  logic [8:0]  add_c0_address;
  logic [8:0]  add_c1_address;
  logic [23:0] add_c0_sample;
  logic [23:0] add_c1_sample;
  logic        add_odd;
  logic        add_sum;
  logic [31:0] c0_base;
  logic [31:0] c1_base;
  logic [31:0] c0_word;
  logic [31:0] c1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_c0_write <= 1'b0;
      add_c1_write <= 1'b0;
    end else begin
      add_c0_write <= wait_c0_write;
      add_c1_write <= wait_c1_write;
    end
  end

  always_ff @(posedge clk) begin
    add_c0_address <= wait_c0_address;
    add_c1_address <= wait_c1_address;
    add_c0_sample  <= wait_odd ? wait_samples[47:24] : wait_samples[23:0];
    add_c1_sample  <= wait_odd ? wait_samples[23:0] : wait_samples[47:24];
    add_odd        <= wait_odd;
    add_sum        <= wait_sum;
  end

  assign c0_base   = add_sum ? c0_read_data : 32'd0;
  assign c1_base   = add_sum ? c1_read_data : 32'd0;

  // words are {Q, I}, 16 bits each
  assign c0_word[15:0]  = c0_base[15:0] + {{4{add_c0_sample[11]}}, add_c0_sample[11:0]};
  assign c0_word[31:16] = c0_base[31:16] + {{4{add_c0_sample[23]}}, add_c0_sample[23:12]};
  assign c1_word[15:0]  = c1_base[15:0] + {{4{add_c1_sample[11]}}, add_c1_sample[11:0]};
  assign c1_word[31:16] = c1_base[31:16] + {{4{add_c1_sample[23]}}, add_c1_sample[23:12]};

  // write-back, captured three cycles after the read, lands before the next
  // subframe re-reads the word at least 12 beats later (n_re >= 24) and so
  // never meets a read of the same word
  logic store_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_c0_write <= 1'b0;
      store_c1_write <= 1'b0;
    end else begin
      store_c0_write <= add_c0_write;
      store_c1_write <= add_c1_write;
    end
  end

  always_ff @(posedge clk) begin
    store_c0_address <= add_c0_address;
    store_c1_address <= add_c1_address;
    store_c0_word    <= c0_word;
    store_c1_word    <= c1_word;
    store_odd        <= add_odd;
  end

  assign re0_sum = store_odd ? store_c1_word : store_c0_word;
  assign re1_sum = store_odd ? store_c0_word : store_c1_word;

endmodule
