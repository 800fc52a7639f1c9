module derate_matcher
  import nakhodka_pkg::*;
#(
  parameter int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_BITS = (LANES == 8) ? 9 : 10
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  win_valid,
  input  window_t               win,
  output logic                  win_ready,

  input  logic [7:0]            buffer_count,
  output logic [3:0]            buffer_take,
  output logic [3*LANES-1:0]    buffer_offset,
  input  logic [8*LANES-1:0]    buffer_data,

  output logic                  flag_set,
  output logic                  flag_harq,
  output logic [GROUP_BITS-1:0] flag_group,
  output logic                  flag_restart,
  output logic                  lookup_harq,
  output logic [GROUP_BITS-1:0] lookup_group,
  input  logic                  lookup_value,

  output logic [7:0]            read_enable,
  output logic [9:0]            read_address,
  input  logic [63:0]           read_data,
  input  logic [7:0]            readout_request,
  output logic                  readout_grant,
  output logic [7:0]            write_enable,
  output logic [9:0]            write_address,
  output logic [63:0]           write_data,

  output logic                  block_valid,
  output logic                  block_harq,
  output logic [10:0]           block_k,
  input  logic                  release_valid,
  input  logic                  release_harq
);

  // window parameters
  logic        setup_valid;
  logic        setup_take;
  logic        setup_harq;
  logic        setup_new_block;
  logic        setup_final;
  logic [10:0] setup_k;
  logic [11:0] setup_e;
  logic [5:0]  setup_rows;
  logic [7:0]  setup_rows_2;
  logic [7:0]  setup_rows_3;
  logic [7:0]  setup_rows_4;
  logic [11:0] setup_systematic_high;
  logic [11:0] setup_interlaced_start;
  logic [11:0] setup_interlaced_high;
  logic [11:0] setup_buffer_size;
  logic [31:0] setup_dummy;
  logic [31:0] setup_shifted_dummy;
  logic [11:0] setup_position;
  logic [2:0]  setup_offset;
  logic        setup_interlaced;
  logic [5:0]  setup_column;
  logic [7:0]  setup_distance;

  window_setup #(
    .LANES(LANES)
  ) u_window_setup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .win_valid            (win_valid),
    .win                  (win),
    .win_ready            (win_ready),
    .setup_valid          (setup_valid),
    .setup_take           (setup_take),
    .harq                 (setup_harq),
    .new_block            (setup_new_block),
    .final_window         (setup_final),
    .k                    (setup_k),
    .e                    (setup_e),
    .rows                 (setup_rows),
    .rows_2               (setup_rows_2),
    .rows_3               (setup_rows_3),
    .rows_4               (setup_rows_4),
    .systematic_high      (setup_systematic_high),
    .interlaced_start     (setup_interlaced_start),
    .interlaced_high      (setup_interlaced_high),
    .buffer_size          (setup_buffer_size),
    .dummy_columns        (setup_dummy),
    .shifted_dummy_columns(setup_shifted_dummy),
    .start_position       (setup_position),
    .start_offset         (setup_offset),
    .start_interlaced     (setup_interlaced),
    .start_column         (setup_column),
    .start_distance       (setup_distance)
  );

  // stage handshakes
  logic walk_valid;
  logic group_valid;
  logic group_last;
  logic issue_valid;
  logic issue;
  logic issue_free;
  logic group_advance;
  logic group_free;
  logic squash;
  logic walk_advance;

  assign issue_free    = ~issue_valid | issue;
  assign group_advance = group_valid & issue_free;
  assign group_free    = ~group_valid | issue_free;
  assign squash        = group_advance & group_last;
  assign setup_take    = setup_valid & (~walk_valid | squash);
  assign walk_advance  = walk_valid & ~squash & group_free;

  // window held by the walker
  logic        walk_harq;
  logic        walk_new_block;
  logic        walk_final;
  logic [10:0] walk_k;
  logic [11:0] walk_e;
  logic [7:0]  walk_rows;
  logic [7:0]  walk_rows_2;
  logic [7:0]  walk_rows_3;
  logic [7:0]  walk_rows_4;
  logic [11:0] walk_systematic_high;
  logic [11:0] walk_interlaced_start;
  logic [11:0] walk_interlaced_high;
  logic [11:0] walk_buffer_size;
  logic [31:0] walk_dummy;
  logic [31:0] walk_shifted_dummy;
  logic [2:0]  walk_offset;

  // group under the walker, with the distance to the next column start
  // counted in units (positions, or slots in the interlaced part)
  logic [11:0] walk_position;
  logic        walk_interlaced;
  logic [5:0]  walk_column;
  logic [7:0]  walk_distance;
  logic        walk_first;

  logic [4:0][7:0]       start_distance;
  logic [3:0]            units;
  logic [LANES-1:0]      unit_start;
  logic [LANES-1:0][1:0] unit_step;
  logic [2:0]            start_count;
  logic [35:0]           dummy_window;
  logic [35:0]           shifted_window;
  logic                  walk_wraps;
  logic                  walk_high;
  logic [LANES-1:0]      lane_dummy;
  logic [LANES-1:0]      lane_live;
  logic [11:0]           next_position;
  logic                  next_interlaced;
  logic [5:0]            next_column;
  logic [7:0]            next_distance;

  always_comb begin
    units             = walk_interlaced ? 4'(LANES / 2) : 4'(LANES);
    start_distance[0] = walk_distance;
    start_distance[1] = walk_distance + walk_rows;
    start_distance[2] = walk_distance + walk_rows_2;
    start_distance[3] = walk_distance + walk_rows_3;
    start_distance[4] = walk_distance + walk_rows_4;

    // column starts inside the group
    for (int unit = 0; unit < LANES; unit++) begin
      unit_start[unit] = 1'b0;
      unit_step[unit]  = 2'd0;
      for (int step = 0; step < 4; step++) begin
        if (start_distance[step] == 8'(unit)) begin
          unit_start[unit] = 1'b1;
          unit_step[unit]  = 2'(step);
        end
      end
    end

    start_count = 3'd0;
    for (int step = 0; step < 4; step++) begin
      if (start_distance[step] < 8'(units)) begin
        start_count = 3'(step + 1);
      end
    end

    // dummies sit in row 0 of the columns flagged at window setup
    dummy_window   = {4'd0, walk_dummy} >> walk_column;
    shifted_window = {4'd0, walk_shifted_dummy} >> walk_column;
    next_position  = walk_position + 12'(LANES);
    walk_wraps     = next_position == walk_buffer_size;

    for (int lane = 0; lane < LANES; lane++) begin
      if (!walk_interlaced) begin
        lane_dummy[lane] = unit_start[lane] & dummy_window[6'(unit_step[lane])];
      end else if (lane % 2 == 0) begin
        lane_dummy[lane] = unit_start[lane / 2] & dummy_window[6'(unit_step[lane / 2])];
      end else begin
        lane_dummy[lane] = unit_start[lane / 2] & shifted_window[6'(unit_step[lane / 2])];
      end
    end

    // the last d2 slot maps to interleaver index 0, which is a dummy
    if (walk_interlaced & walk_wraps) begin
      lane_dummy[LANES-1] = 1'b1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_live[lane] = ~lane_dummy[lane] & (~walk_first | (3'(lane) >= walk_offset));
    end

    if (walk_interlaced) begin
      walk_high = walk_position >= walk_interlaced_high;
    end else begin
      walk_high = walk_position >= walk_systematic_high;
    end

    // next group
    next_interlaced = walk_interlaced;
    next_column     = walk_column + 6'(start_count);
    next_distance   = start_distance[start_count] - 8'(units);
    if (walk_wraps) begin
      next_position   = 12'd0;
      next_interlaced = 1'b0;
      next_column     = 6'd0;
      next_distance   = 8'd0;
    end else if (next_position == walk_interlaced_start) begin
      next_interlaced = 1'b1;
      next_column     = 6'd0;
      next_distance   = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (setup_take) begin
      walk_valid <= 1'b1;
    end else if (squash) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_take) begin
      walk_harq             <= setup_harq;
      walk_new_block        <= setup_new_block;
      walk_final            <= setup_final;
      walk_k                <= setup_k;
      walk_e                <= setup_e;
      walk_rows             <= 8'(setup_rows);
      walk_rows_2           <= setup_rows_2;
      walk_rows_3           <= setup_rows_3;
      walk_rows_4           <= setup_rows_4;
      walk_systematic_high  <= setup_systematic_high;
      walk_interlaced_start <= setup_interlaced_start;
      walk_interlaced_high  <= setup_interlaced_high;
      walk_buffer_size      <= setup_buffer_size;
      walk_dummy            <= setup_dummy;
      walk_shifted_dummy    <= setup_shifted_dummy;
      walk_offset           <= setup_offset;
      walk_position         <= setup_position;
      walk_interlaced       <= setup_interlaced;
      walk_column           <= setup_column;
      walk_distance         <= setup_distance;
      walk_first            <= 1'b1;
    end else if (walk_advance) begin
      walk_position         <= next_position;
      walk_interlaced       <= next_interlaced;
      walk_column           <= next_column;
      walk_distance         <= next_distance;
      walk_first            <= 1'b0;
    end
  end

  // llr count and lane assignment
  logic [11:0]           group_position;
  logic                  group_interlaced;
  logic                  group_high;
  logic                  group_harq;
  logic                  group_new_block;
  logic                  group_final;
  logic                  group_first;
  logic [11:0]           group_e;
  logic [10:0]           group_k;
  logic [LANES-1:0]      group_live;
  logic [11:0]           remaining;
  logic [11:0]           remaining_now;
  logic                  few_left;
  logic [3:0]            population;
  logic [LANES-1:0][2:0] prefix;
  logic [LANES-1:0]      assigned;
  logic [3:0]            need;
  logic [7:0]            bank_llr;
  logic [GROUP_BITS-1:0] group_index;
  logic                  flag_now;
  logic                  issue_harq;
  logic [GROUP_BITS-1:0] issue_group;
  logic                  issue_restart;

  always_comb begin
    remaining_now = group_first ? group_e : remaining;
    few_left      = remaining_now[11:4] == 8'd0;

    population = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      prefix[lane] = 3'(population);
      population   = population + 4'(group_live[lane]);
    end

    group_last = few_left & (remaining_now[3:0] <= population);
    need       = group_last ? remaining_now[3:0] : population;

    bank_llr = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      assigned[lane] = group_live[lane] & (~few_left | ({1'b0, prefix[lane]} < remaining_now[3:0]));
      if (assigned[lane]) begin
        bank_llr[bank_of_lane(lane, group_interlaced, group_high, group_position[2])] = 1'b1;
      end
    end
  end

  // the issue stage may mark or restart this group's flags in this cycle
  assign group_index = GROUP_BITS'(group_position >> LANE_BITS);

  always_comb begin
    if (issue & (issue_harq == group_harq) & (issue_group == group_index)) begin
      flag_now = 1'b1;
    end else if (issue & issue_restart & (issue_harq == group_harq)) begin
      flag_now = 1'b0;
    end else begin
      flag_now = lookup_value;
    end
  end

  assign lookup_harq  = group_harq;
  assign lookup_group = group_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (group_free) begin
      group_valid <= walk_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_advance) begin
      group_position   <= walk_position;
      group_interlaced <= walk_interlaced;
      group_high       <= walk_high;
      group_harq       <= walk_harq;
      group_new_block  <= walk_new_block;
      group_final      <= walk_final;
      group_first      <= walk_first;
      group_e          <= walk_e;
      group_k          <= walk_k;
      group_live       <= lane_live;
    end
  end

  always_ff @(posedge clk) begin
    if (group_advance) begin
      remaining <= remaining_now - 12'(population);
    end
  end

  // issue
  logic [9:0]            issue_word;
  logic                  issue_base;
  logic                  issue_interlaced;
  logic                  issue_high;
  logic                  issue_first;
  logic                  issue_done;
  logic [10:0]           issue_k;
  logic [LANES-1:0]      issue_assigned;
  logic [3*LANES-1:0]    issue_prefix;
  logic [3:0]            issue_need;
  logic [7:0]            issue_bank_llr;
  logic                  issue_flag;
  logic                  issue_written;
  logic [7:0]            issue_read_banks;
  logic                  hazard;
  logic                  waiting;
  logic                  starved;
  logic                  request;
  logic                  overlap;
  logic                  readout_turn;
  logic [1:0]            busy;
  logic [1:0][10:0]      block_size;
  logic                  lane_valid;
  logic                  lane_harq;
  logic [GROUP_BITS-1:0] lane_group;
  logic                  read_valid;
  logic                  read_harq;
  logic [GROUP_BITS-1:0] read_group;
  logic                  add_valid;
  logic                  add_harq;
  logic [GROUP_BITS-1:0] add_group;

  always_comb begin
    issue_written    = issue_flag & ~issue_restart;
    issue_read_banks = issue_written ? issue_bank_llr : 8'd0;

    // read-modify-write of a group whose write-back has not landed yet
    hazard = (issue_read_banks != 8'd0) &
             ((lane_valid & (lane_harq == issue_harq) & (lane_group == issue_group)) |
              (read_valid & (read_harq == issue_harq) & (read_group == issue_group)) |
              (add_valid & (add_harq == issue_harq) & (add_group == issue_group)));

    waiting  = issue_first & busy[issue_harq];
    starved  = {4'd0, issue_need} > buffer_count;
    request  = issue_valid & ~(hazard | waiting | starved);

    // port-1 turns with readout
    overlap       = request & ((issue_read_banks & readout_request) != 8'd0);
    issue         = request & ~(overlap & readout_turn);
    readout_grant = ~(overlap & ~readout_turn);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_turn <= 1'b0;
    end else if (overlap) begin
      readout_turn <= ~readout_turn;
    end
  end

  assign buffer_take   = issue ? issue_need : 4'd0;
  assign buffer_offset = issue_prefix;
  assign flag_set      = issue;
  assign flag_harq     = issue_harq;
  assign flag_group    = issue_group;
  assign flag_restart  = issue_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_advance) begin
      issue_word       <= {group_harq, group_position[11:3]};
      issue_base       <= group_position[2];
      issue_interlaced <= group_interlaced;
      issue_high       <= group_high;
      issue_harq       <= group_harq;
      issue_group      <= group_index;
      issue_first      <= group_first;
      issue_restart    <= group_first & group_new_block;
      issue_done       <= group_final & group_last;
      issue_k          <= group_k;
      issue_assigned   <= assigned;
      issue_need       <= need;
      issue_bank_llr   <= bank_llr;
      issue_flag       <= flag_now;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_prefix[3*lane +: 3] <= prefix[lane];
      end
    end
  end

  // a process is busy from its final group to the end of its readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      for (int harq = 0; harq < 2; harq++) begin
        if (issue & issue_done & (issue_harq == 1'(harq))) begin
          busy[harq] <= 1'b1;
        end else if (release_valid & (release_harq == 1'(harq))) begin
          busy[harq] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & issue_done) begin
      block_size[issue_harq] <= issue_k;
    end
  end

  // port-1 read, lanes to banks
  logic [9:0]            lane_word;
  logic                  lane_interlaced;
  logic                  lane_high;
  logic                  lane_base;
  logic [LANES-1:0]      lane_assigned;
  logic [LANES-1:0][7:0] lane_llr;
  logic                  lane_written;
  logic                  lane_done;
  logic [7:0]            lane_read_banks;

  logic [7:0]            member;
  logic [7:0]            carrying;
  logic [7:0][7:0]       bank_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid      <= 1'b0;
      lane_read_banks <= 8'd0;
    end else begin
      lane_valid      <= issue;
      lane_read_banks <= issue ? issue_read_banks : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_harq       <= issue_harq;
      lane_group      <= issue_group;
      lane_word       <= issue_word;
      lane_interlaced <= issue_interlaced;
      lane_high       <= issue_high;
      lane_base       <= issue_base;
      lane_assigned   <= issue_assigned;
      lane_written    <= issue_written;
      lane_done       <= issue_done;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_llr[lane] <= buffer_data[8*lane +: 8];
      end
    end
  end

  assign read_enable  = lane_read_banks;
  assign read_address = lane_word;

  always_comb begin
    member   = 8'd0;
    carrying = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_value[bank] = 8'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      member[bank_of_lane(lane, lane_interlaced, lane_high, lane_base)]     = 1'b1;
      carrying[bank_of_lane(lane, lane_interlaced, lane_high, lane_base)]   = lane_assigned[lane];
      bank_value[bank_of_lane(lane, lane_interlaced, lane_high, lane_base)] = lane_llr[lane];
    end
  end

  // read in flight
  logic [9:0]      read_word;
  logic [7:0][7:0] read_value;
  logic [7:0]      read_carrying;
  logic [7:0]      read_write;
  logic [7:0]      read_used;
  logic            read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lane_valid;
    end
  end

  // a group written for the first time stores zero where it has no llr
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      read_harq     <= lane_harq;
      read_group    <= lane_group;
      read_word     <= lane_word;
      read_value    <= bank_value;
      read_carrying <= carrying;
      read_write    <= member & (carrying | {8{~lane_written}});
      read_used     <= lane_read_banks;
      read_done     <= lane_done;
    end
  end

  // saturating add
  logic [9:0]      add_word;
  logic [7:0][7:0] add_value;
  logic [7:0]      add_carrying;
  logic [7:0]      add_write;
  logic [7:0]      add_used;
  logic            add_done;
  logic [7:0][7:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      add_harq     <= read_harq;
      add_group    <= read_group;
      add_word     <= read_word;
      add_value    <= read_value;
      add_carrying <= read_carrying;
      add_write    <= read_write;
      add_used     <= read_used;
      add_done     <= read_done;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!add_carrying[bank]) begin
        total[bank] = 8'd0;
      end else if (add_used[bank]) begin
        total[bank] = saturate(add_value[bank], read_data[8*bank +: 8]);
      end else begin
        total[bank] = add_value[bank];
      end
    end
  end

  // port-0 write
  logic       store_done;
  logic       store_harq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
      store_done   <= 1'b0;
    end else begin
      write_enable <= add_valid ? add_write : 8'd0;
      store_done   <= add_valid & add_done;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_address <= add_word;
      store_harq    <= add_harq;
      for (int bank = 0; bank < 8; bank++) begin
        write_data[8*bank +: 8] <= total[bank];
      end
    end
  end

  // the block goes to readout once its last write is presented
  assign block_valid = store_done;
  assign block_harq  = store_harq;
  assign block_k     = block_size[store_harq];

  function automatic logic [2:0] bank_of_lane(input int lane, input logic interlaced, input logic high,
                                              input logic base);
    logic [2:0] offset;
    if (LANES == 8) begin
      offset = 3'(lane);
    end else begin
      offset = {base, 2'(lane)};
    end
    if (interlaced) begin
      return {offset[0], 2'(offset[2:1] + {high, 1'b0})};
    end
    return 3'(offset + 3'd1 + {high, 2'b00});
  endfunction

  function automatic logic [7:0] saturate(input logic [7:0] llr, input logic [7:0] stored);
    logic [8:0] sum;
    sum = {llr[7], llr} + {stored[7], stored};
    if (~sum[8] & sum[7]) begin
      return 8'h7f;
    end
    if (sum[8] & (~sum[7] | (sum[6:0] == 7'd0))) begin
      return 8'h81;
    end
    return sum[7:0];
  endfunction

endmodule
