module gain_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        advance,
  input  logic [11:0] beat_gain,
  input  logic [2:0]  beat_rb,
  input  logic [3:0]  beat_symbol,
  input  logic        beat_gain_first,
  input  logic        beat_opening,
  input  logic        beat_read_sum,
  input  logic        beat_write_sum,
  input  logic        beat_demap,

  output logic [15:0] gain_total
);

  localparam int RBS     = 6;
  localparam int SYMBOLS = 14;
  localparam int ENTRIES = RBS * SYMBOLS;

  // read stage
  logic               read_valid;
  logic [RBS-1:0]     read_rb;
  logic [SYMBOLS-1:0] read_symbol;
  logic [11:0]        read_gain;
  logic               read_first;
  logic               read_opening;
  logic               read_table;
  logic               read_demap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int r = 0; r < RBS; r++) begin
        read_rb[r] <= beat_rb == 3'(r);
      end
      for (int s = 0; s < SYMBOLS; s++) begin
        read_symbol[s] <= beat_symbol == 4'(s);
      end
      read_gain    <= beat_gain;
      read_first   <= beat_gain_first;
      read_opening <= beat_opening;
      read_table   <= beat_read_sum | beat_write_sum;
      read_demap   <= beat_demap;
    end
  end

  // an entry counts only once written in the current window, so the flags
  // are cleared as the window's first beat is read
  logic [15:0]        entry [ENTRIES];
  logic [ENTRIES-1:0] written;
  logic [15:0]        entry_read;

  always_comb begin
    entry_read = '0;
    for (int r = 0; r < RBS; r++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        entry_read = entry_read | (entry[r*SYMBOLS+s] & {16{read_rb[r] & read_symbol[s] & written[r*SYMBOLS+s] & ~read_opening}});
      end
    end
  end

  // update stage
  logic               update_valid;
  logic [RBS-1:0]     update_rb;
  logic [SYMBOLS-1:0] update_symbol;
  logic [11:0]        update_gain;
  logic               update_first;
  logic               update_table;
  logic               update_demap;
  logic [15:0]        update_read;
  logic [15:0]        update_value;
  logic               update_store;

  assign update_value = update_read + {4'd0, update_gain};
  assign update_store = update_valid & update_table & update_first;

  // store stage, which writes the table one cycle after the add to leave
  // that cycle to the fanout of the value into 84 entries
  logic               store_valid;
  logic               store_stale;
  logic [RBS-1:0]     store_rb;
  logic [SYMBOLS-1:0] store_symbol;
  logic [15:0]        store_value;

  // the two newest sums are not in the table yet, and a sum of an earlier
  // window is never passed on
  logic forward_update;
  logic forward_store;

  assign forward_update = update_store & ~read_opening & (update_rb == read_rb) & (update_symbol == read_symbol);
  assign forward_store  = store_valid & ~store_stale & ~read_opening & (store_rb == read_rb) & (store_symbol == read_symbol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      store_valid  <= 1'b0;
      store_stale  <= 1'b0;
    end else begin
      update_valid <= read_valid;
      store_valid  <= update_store;
      store_stale  <= read_valid & read_opening;
    end
  end

  always_ff @(posedge clk) begin
    update_rb     <= read_rb;
    update_symbol <= read_symbol;
    update_gain   <= read_gain;
    update_first  <= read_first;
    update_table  <= read_table;
    update_demap  <= read_demap;
    if (forward_update) begin
      update_read <= update_value;
    end else if (forward_store) begin
      update_read <= store_value;
    end else begin
      update_read <= entry_read;
    end
    store_rb     <= update_rb;
    store_symbol <= update_symbol;
    store_value  <= update_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (read_valid && read_opening) begin
      written <= '0;
    end else begin
      for (int r = 0; r < RBS; r++) begin
        for (int s = 0; s < SYMBOLS; s++) begin
          if (store_valid && !store_stale && store_rb[r] && store_symbol[s]) begin
            written[r*SYMBOLS+s] <= 1'b1;
          end
        end
      end
    end
  end

  // one clock gate per entry, because a store touches exactly one entry and
  // the gate then replaces the 16 hold muxes that every entry would need
  for (genvar r = 0; r < RBS; r++) begin : g_rb
    for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
      gain_entry u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (store_valid & store_rb[r] & store_symbol[s]),
        .value_in(store_value),
        .value   (entry[r*SYMBOLS+s])
      );
    end
  end

  // a final subframe takes its total on the first beat of each rb and symbol
  // and keeps it for the rest, a one-subframe window uses every beat's gain
  always_ff @(posedge clk) begin
    if (update_valid && update_demap && (update_first || !update_table)) begin
      gain_total <= update_table ? update_value : {4'd0, update_gain};
    end
  end

endmodule
