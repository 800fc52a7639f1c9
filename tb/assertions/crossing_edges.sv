module crossing_edges (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        desc_valid,
  input logic [66:0] desc,
  input logic [2:0]  fifo_level,
  input logic        fifo_full,
  input logic        core_ready,
  input logic [3:0]  core_events
);

  realtime clk_edge = -1.0;
  realtime pclk_edge = -1.0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_changes = 0;
  int apb_changes = 0;
  int violations = 0;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(posedge pclk)
    pclk_edge = $realtime;

  // judged once each reset has been applied, so that start-up values are left out
  always @(negedge rst_n)
    core_armed = 1'b1;

  always @(negedge presetn)
    apb_armed = 1'b1;

  function automatic void judge(input string what, input bit armed, input logic reset_n, input realtime edge_time,
                                input string clock, inout int changes);
    if (!armed || reset_n !== 1'b1)
      return;
    changes++;
    if ($realtime != edge_time) begin
      violations++;
      if (violations <= 10)
        $display("ASSERTION crossing at %0t: %s changed without a %s edge (last at %0t)", $realtime, what, clock,
                 edge_time);
    end
  endfunction

  // read by the clk domain, the head word only while it is flagged valid
  always @(desc_valid)
    judge("desc_valid", core_armed, rst_n, clk_edge, "clk", core_changes);

  always @(desc) begin
    if (desc_valid)
      judge("desc", core_armed, rst_n, clk_edge, "clk", core_changes);
  end

  // read by the pclk domain
  always @(fifo_level or fifo_full)
    judge("FIFO level or full", apb_armed, presetn, pclk_edge, "pclk", apb_changes);

  always @(core_ready)
    judge("core ready", apb_armed, presetn, pclk_edge, "pclk", apb_changes);

  always @(core_events)
    judge("core events", apb_armed, presetn, pclk_edge, "pclk", apb_changes);

  final begin
    if (violations == 0)
      $display("ASSERTIONS PASS crossing edges, %0d changes on the clk side and %0d on the pclk side", core_changes,
               apb_changes);
    else
      $display("ASSERTIONS FAIL crossing edges, %0d changes off their clock edge", violations);
  end

endmodule
