module llr_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [3:0]         in_count,
  input  logic [63:0]        in_data,

  output logic [7:0]         count,
  input  logic [3:0]         take,
  input  logic [3*LANES-1:0] read_offset,
  output logic [8*LANES-1:0] read_data
);

  // entry n sits at n mod 128, in column n mod 8 and row floor(n / 8) mod 16
  logic [127:0][7:0] storage;
  logic [6:0]        head;
  logic [6:0]        tail;

  logic [3:0] arrived;
  assign arrived = in_valid ? in_count : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + 7'(take);
      tail  <= tail + 7'(arrived);
      count <= count + 8'(arrived) - 8'(take);
    end
  end

  // write at the tail
  logic [7:0][2:0] write_lane;
  logic [7:0][3:0] write_row;
  logic [7:0]      write_enable;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      write_lane[column]   = 3'(column) - tail[2:0];
      write_row[column]    = tail[6:3] + 4'(3'(column) < tail[2:0]);
      write_enable[column] = in_valid & ({1'b0, write_lane[column]} < in_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (write_enable[column]) begin
        storage[{write_row[column], 3'(column)}] <= in_data[8*write_lane[column] +: 8];
      end
    end
  end

  // read at head + offset
  logic [7:0][3:0] read_row;
  logic [7:0][7:0] column_head;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      read_row[column]    = head[6:3] + 4'(3'(column) < head[2:0]);
      column_head[column] = storage[{read_row[column], 3'(column)}];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_data[8*lane +: 8] = column_head[3'(head[2:0] + read_offset[3*lane +: 3])];
    end
  end

endmodule
