module readout #(
  parameter int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_BITS = (LANES == 8) ? 9 : 10
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    block_valid,
  input  logic                    block_harq,
  input  logic [10:0]             block_k,
  output logic                    release_valid,
  output logic                    release_harq,

  output logic                    flag_harq,
  output logic [4*GROUP_BITS-1:0] flag_group,
  input  logic [3:0]              flag_value,

  output logic [7:0]              read_enable,
  output logic [79:0]             read_address,
  input  logic [63:0]             read_data,
  output logic [7:0]              request_banks,
  input  logic                    grant,

  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [47:0]             dec_data,
  output logic                    dec_last,
  output logic                    event_block_done
);

  // five entries cover the beats launched before the first credit returns
  localparam int DEPTH = 5;

  // finished blocks, at most one per process
  logic [1:0]       queue_harq;
  logic [1:0][10:0] queue_k;
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic             queue_pop;

  logic        prepare_valid;
  logic        prepare_harq;
  logic [10:0] prepare_k;
  logic [5:0]  prepare_rows;
  logic [10:0] rounded;

  assign queue_pop = (queue_count != 2'd0) & ~prepare_valid;
  assign rounded   = queue_k[queue_read] + 11'd35;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (block_valid) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(block_valid) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      queue_harq[queue_write] <= block_harq;
      queue_k[queue_write]    <= block_k;
    end
  end

  // block sizes
  logic        context_valid;
  logic        context_take;
  logic        context_harq;
  logic [5:0]  context_rows;
  logic [10:0] context_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        prepare_valid <= 1'b1;
      end else if (~context_valid) begin
        prepare_valid <= 1'b0;
      end
      if (prepare_valid & ~context_valid) begin
        context_valid <= 1'b1;
      end else if (context_take) begin
        context_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      prepare_harq <= queue_harq[queue_read];
      prepare_k    <= queue_k[queue_read];
      prepare_rows <= rounded[10:5];
    end
    if (prepare_valid & ~context_valid) begin
      context_harq    <= prepare_harq;
      context_rows    <= prepare_rows;
      context_first   <= {prepare_rows, 5'd0} - prepare_k - 11'd6;
    end
  end

  // step: m = k + N_D runs from N_D - 2 (priming beat) to K_pi - 2
  logic        stall;
  logic        step_valid;
  logic        step_first;
  logic        step_harq;
  logic [10:0] step_m;
  logic [10:0] step_last;
  logic [5:0]  step_rows;
  logic        step_emit;
  logic        step_end;

  // block sizes travel as the row count alone, because the copies shifted by
  // four and five bits were merged by synthesis into one register
  assign step_last    = {step_rows, 5'd0} - 11'd2;
  assign step_emit    = step_valid & ~stall;
  assign step_end     = step_emit & (step_m >= step_last);
  assign context_take = context_valid & (~step_valid | step_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (context_take) begin
      step_valid <= 1'b1;
    end else if (step_end) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_take) begin
      step_first   <= 1'b1;
      step_harq    <= context_harq;
      step_m       <= context_first;
      step_rows    <= context_rows;
    end else if (step_emit) begin
      step_first   <= 1'b0;
      step_m       <= step_m + 11'd2;
    end
  end

  // column: j = bit-reverse(m mod 32), below 16 because m is even
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic        column_harq;
  logic [3:0]  column_j;
  logic [5:0]  column_row;
  logic [5:0]  column_rows;

  // product: j R
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        product_harq;
  logic [9:0]  product_value;
  logic [5:0]  product_row;
  logic [5:0]  product_rows;

  // slot: a = j R + r in columns j and j + 16
  logic        slot_valid;
  logic        slot_first;
  logic        slot_last;
  logic        slot_harq;
  logic [10:0] slot_low;
  logic [10:0] slot_high;
  logic [5:0]  slot_rows;

  // launch: positions of the six reads
  logic        launch_valid;
  logic        launch_first;
  logic        launch_last;
  logic        launch_harq;
  logic [10:0] launch_low;
  logic [10:0] launch_high;
  logic [11:0] launch_interlaced_low;
  logic [11:0] launch_interlaced_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid  <= 1'b0;
      product_valid <= 1'b0;
      slot_valid    <= 1'b0;
      launch_valid  <= 1'b0;
    end else if (~stall) begin
      column_valid  <= step_valid;
      product_valid <= column_valid;
      slot_valid    <= product_valid;
      launch_valid  <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall) begin
      column_first           <= step_first;
      column_last            <= step_m >= step_last;
      column_harq            <= step_harq;
      column_j               <= {step_m[1], step_m[2], step_m[3], step_m[4]};
      column_row             <= step_m[10:5];
      column_rows            <= step_rows;

      product_first          <= column_first;
      product_last           <= column_last;
      product_harq           <= column_harq;
      product_value          <= 10'(column_j * column_rows);
      product_row            <= column_row;
      product_rows           <= column_rows;

      slot_first             <= product_first;
      slot_last              <= product_last;
      slot_harq              <= product_harq;
      slot_low               <= 11'(product_value) + 11'(product_row);
      slot_high              <= 11'(product_value) + 11'(product_row) + {1'b0, product_rows, 4'd0};
      slot_rows              <= product_rows;

      launch_first           <= slot_first;
      launch_last            <= slot_last;
      launch_harq            <= slot_harq;
      launch_low             <= slot_low;
      launch_high            <= slot_high;
      launch_interlaced_low  <= {1'b0, slot_rows, 5'd0} + {slot_low, 1'b0};
      launch_interlaced_high <= {1'b0, slot_rows, 5'd0} + {slot_high, 1'b0};
    end
  end

  // items: d0 of k, d0 of k + 1, slot (j, r) d1 and d2, slot (j + 16, r) d1 and d2
  logic [5:0][2:0] item_bank;
  logic [5:0][9:0] item_word;
  logic [5:0]      item_enable;
  logic [7:0]      bank_enable;
  logic [79:0]     bank_address;
  logic [2:0]      outstanding;
  logic            ready;
  logic            launch;

  always_comb begin
    item_bank = banks_of(launch_low[2:0], launch_high[2:0]);
    item_word[0] = {launch_harq, 9'(launch_low >> 3)};
    item_word[1] = {launch_harq, 9'(launch_high >> 3)};
    item_word[2] = {launch_harq, launch_interlaced_low[11:3]};
    item_word[3] = {launch_harq, launch_interlaced_low[11:3]};
    item_word[4] = {launch_harq, launch_interlaced_high[11:3]};
    item_word[5] = {launch_harq, launch_interlaced_high[11:3]};

    // the priming beat only fetches d2 of step 0
    item_enable = launch_first ? 6'b100000 : 6'b111111;

    bank_enable  = 8'd0;
    bank_address = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int item = 0; item < 6; item++) begin
        if (item_enable[item] && item_bank[item] == 3'(bank)) begin
          bank_enable[bank]            = 1'b1;
          bank_address[10*bank +: 10] = item_word[item];
        end
      end
    end
  end

  assign flag_harq  = launch_harq;
  assign flag_group = {GROUP_BITS'(launch_interlaced_high >> LANE_BITS),
                       GROUP_BITS'(launch_interlaced_low >> LANE_BITS),
                       GROUP_BITS'(launch_high >> LANE_BITS),
                       GROUP_BITS'(launch_low >> LANE_BITS)};

  // the request must not depend on the grant, which is formed from it
  assign ready         = launch_valid & (launch_first | (outstanding < 3'(DEPTH)));
  assign request_banks = ready ? bank_enable : 8'd0;
  assign launch        = ready & grant;
  assign stall         = launch_valid & ~launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= launch & launch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (launch & launch_last) begin
      release_harq <= launch_harq;
    end
  end

  // fetch, arrive, cross: request at the banks, read in the macros, crossbar
  logic            fetch_valid;
  logic            fetch_first;
  logic            fetch_last;
  logic [5:0]      fetch_offset;
  logic [3:0]      fetch_written;
  logic            arrive_valid;
  logic            arrive_first;
  logic            arrive_last;
  logic [5:0]      arrive_offset;
  logic [3:0]      arrive_written;
  logic            cross_valid;
  logic            cross_first;
  logic            cross_last;
  logic [5:0]      cross_offset;
  logic [5:0][2:0] cross_bank;
  logic [3:0]      cross_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 8'd0;
      fetch_valid  <= 1'b0;
      arrive_valid <= 1'b0;
      cross_valid  <= 1'b0;
    end else begin
      read_enable  <= launch ? bank_enable : 8'd0;
      fetch_valid  <= launch;
      arrive_valid <= fetch_valid;
      cross_valid  <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_address  <= bank_address;
      fetch_first   <= launch_first;
      fetch_last    <= launch_last;
      fetch_offset  <= {launch_high[2:0], launch_low[2:0]};
      fetch_written <= flag_value;
    end
    if (fetch_valid) begin
      arrive_first   <= fetch_first;
      arrive_last    <= fetch_last;
      arrive_offset  <= fetch_offset;
      arrive_written <= fetch_written;
    end
    if (arrive_valid) begin
      cross_first   <= arrive_first;
      cross_last    <= arrive_last;
      cross_offset  <= arrive_offset;
      cross_written <= arrive_written;
    end
  end

  // a group never written in this block reads as zero
  logic [5:0][7:0] item_value;
  logic [7:0]      carry;
  logic [47:0]     beat;

  // the banks are formed again from the offsets, which hold no constant bits
  assign cross_bank = banks_of(cross_offset[2:0], cross_offset[5:3]);

  always_comb begin
    for (int item = 0; item < 6; item++) begin
      if (cross_written[item_flag(item)]) begin
        item_value[item] = read_data[8*cross_bank[item] +: 8];
      end else begin
        item_value[item] = 8'd0;
      end
    end
    beat = {item_value[3], item_value[4], item_value[1], carry, item_value[2], item_value[0]};
  end

  always_ff @(posedge clk) begin
    if (cross_valid) begin
      carry <= item_value[5];
    end
  end

  // output buffer
  logic [DEPTH-1:0][48:0] entry;
  logic [48:0]            oldest;
  logic [2:0]             entry_write;
  logic [2:0]             entry_read;
  logic [2:0]             entry_count;
  logic                   push;
  logic                   pop;

  assign push             = cross_valid & ~cross_first;
  assign pop              = dec_valid & dec_ready;
  assign dec_valid        = entry_count != 3'd0;
  assign oldest           = entry[entry_read];
  assign dec_data         = oldest[47:0];
  assign dec_last         = dec_valid & oldest[48];
  assign event_block_done = pop & dec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 3'd0;
      entry_read  <= 3'd0;
      entry_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (push) begin
        entry_write <= (entry_write == 3'(DEPTH - 1)) ? 3'd0 : entry_write + 3'd1;
      end
      if (pop) begin
        entry_read <= (entry_read == 3'(DEPTH - 1)) ? 3'd0 : entry_read + 3'd1;
      end
      entry_count <= entry_count + 3'(push) - 3'(pop);
      outstanding <= outstanding + {2'd0, launch & ~launch_first} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[entry_write] <= {cross_last, beat};
    end
  end

  function automatic logic [5:0][2:0] banks_of(input logic [2:0] low, input logic [2:0] high);
    banks_of[0] = 3'(low + 3'd1);
    banks_of[1] = 3'(high + 3'd5);
    banks_of[2] = {1'b0, low[1:0]};
    banks_of[3] = {1'b1, low[1:0]};
    banks_of[4] = {1'b0, 2'(high[1:0] + 2'd2)};
    banks_of[5] = {1'b1, 2'(high[1:0] + 2'd2)};
  endfunction

  function automatic int item_flag(input int item);
    case (item)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      3:       return 2;
      default: return 3;
    endcase
  endfunction

endmodule
