module soft_buffer_order (
  input logic        clk,
  input logic        rst_n,
  input logic        issue,
  input logic [9:0]  issue_word,
  input logic [7:0]  lane_read_enable,
  input logic [9:0]  lane_read_address,
  input logic [7:0]  bank_read_enable,
  input logic [79:0] bank_read_address,
  input logic [7:0]  write_enable,
  input logic [9:0]  write_address
);

  int issued [1024];
  int written [1024];
  int lane_reads = 0;
  int violations = 0;

  // A read captured at an edge sees the writes captured at earlier edges only, so the
  // counts are compared before this edge's write and issue are added.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (issued[word]) begin
        issued[word] = 0;
        written[word] = 0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_read_enable[bank] && bank_read_enable[bank]
            && bank_read_address[10*bank +: 10] == lane_read_address) begin
          lane_reads++;
          if (issued[lane_read_address] - written[lane_read_address] != 1) begin
            violations++;
            if (violations <= 10)
              $display("ASSERTION soft buffer order at %0t: bank %0d reads word %03h with %0d groups issued and %0d writes landed",
                       $realtime, bank, lane_read_address, issued[lane_read_address], written[lane_read_address]);
          end
        end
      end
      if (write_enable != 8'd0)
        written[write_address]++;
      if (issue)
        issued[issue_word]++;
    end
  end

  final begin
    if (violations == 0)
      $display("ASSERTIONS PASS soft buffer order, %0d lane reads", lane_reads);
    else
      $display("ASSERTIONS FAIL soft buffer order, %0d of %0d lane reads too early", violations, lane_reads);
  end

endmodule
