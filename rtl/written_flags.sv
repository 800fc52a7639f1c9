module written_flags #(
  parameter int LANES = 8,
  localparam int GROUPS = 3168 / LANES,
  localparam int GROUP_BITS = (LANES == 8) ? 9 : 10
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    set_valid,
  input  logic                    set_harq,
  input  logic [GROUP_BITS-1:0]   set_group,
  input  logic                    set_restart,

  input  logic                    lookup_harq,
  input  logic [GROUP_BITS-1:0]   lookup_group,
  output logic                    lookup_value,

  input  logic                    readout_harq,
  input  logic [4*GROUP_BITS-1:0] readout_group,
  output logic [3:0]              readout_value
);

  logic [GROUPS-1:0] written [2];

  // a restart clears the process and marks the group in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else if (set_valid) begin
      if (set_restart) begin
        written[set_harq] <= '0;
      end
      written[set_harq][set_group] <= 1'b1;
    end
  end

  assign lookup_value = written[lookup_harq][lookup_group];

  always_comb begin
    for (int read = 0; read < 4; read++) begin
      readout_value[read] = written[readout_harq][readout_group[GROUP_BITS*read +: GROUP_BITS]];
    end
  end

endmodule
