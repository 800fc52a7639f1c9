module soft_buffer_order #(
  parameter int WRITE_DELAY = 4
) (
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

  int issues = 0;
  int stage_group [WRITE_DELAY];
  logic [9:0] stage_word [WRITE_DELAY];
  int last_reader [8][1024];
  int reported [8][1024];
  int lane_reads = 0;
  int violations = 0;

  // Order is kept per bank word, because with four lanes the two groups of a word own disjoint banks.
  // A group reads one edge after its issue and writes WRITE_DELAY edges after it, so a write that finds
  // its bank word read by a later group was overtaken. Reads at an edge come before that edge's writes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (stage_group[delay])
        stage_group[delay] = -1;
      foreach (last_reader[bank, word]) begin
        last_reader[bank][word] = -1;
        reported[bank][word] = -1;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_read_enable[bank] && bank_read_enable[bank]
            && bank_read_address[10*bank +: 10] == lane_read_address) begin
          lane_reads++;
          if (stage_group[0] < 0 || stage_word[0] != lane_read_address) begin
            violations++;
            if (violations <= 10)
              $display("ASSERTION soft buffer order at %0t: bank %0d reads word %03h, which the group issued one edge earlier does not address",
                       $realtime, bank, lane_read_address);
          end else begin
            last_reader[bank][lane_read_address] = stage_group[0];
          end
        end
      end

      for (int bank = 0; bank < 8; bank++) begin
        if (write_enable[bank]) begin
          if (stage_group[WRITE_DELAY-1] < 0 || stage_word[WRITE_DELAY-1] != write_address) begin
            violations++;
            if (violations <= 10)
              $display("ASSERTION soft buffer order at %0t: bank %0d writes word %03h, which the group issued %0d edges earlier does not address",
                       $realtime, bank, write_address, WRITE_DELAY);
          end else if (last_reader[bank][write_address] > stage_group[WRITE_DELAY-1]
                       && reported[bank][write_address] != last_reader[bank][write_address]) begin
            reported[bank][write_address] = last_reader[bank][write_address];
            violations++;
            if (violations <= 10)
              $display("ASSERTION soft buffer order at %0t: bank %0d word %03h was read by group %0d before the write of group %0d landed",
                       $realtime, bank, write_address, last_reader[bank][write_address], stage_group[WRITE_DELAY-1]);
          end
        end
      end

      for (int delay = WRITE_DELAY - 1; delay > 0; delay--) begin
        stage_group[delay] = stage_group[delay-1];
        stage_word[delay] = stage_word[delay-1];
      end
      stage_group[0] = issue ? issues : -1;
      stage_word[0] = issue_word;
      if (issue)
        issues++;
    end
  end

  final begin
    if (violations == 0)
      $display("ASSERTIONS PASS soft buffer order, %0d lane reads", lane_reads);
    else
      $display("ASSERTIONS FAIL soft buffer order, %0d of %0d lane reads too early or unmatched", violations,
               lane_reads);
  end

endmodule
