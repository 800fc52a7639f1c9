module event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_flush,
  input  logic [WIDTH-1:0] source_pulse,
  input  logic             target_clk,
  input  logic             target_rst_n,
  input  logic             target_ready,
  output logic [WIDTH-1:0] target_pulse
);

  logic [WIDTH-1:0] toggle;
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] acknowledge;
  logic [WIDTH-1:0] launch;
  logic [WIDTH-1:0] toggle_sync;
  logic [WIDTH-1:0] toggle_seen;

  // source side
  // A pulse that arrives while the previous toggle is still unacknowledged
  // waits in pending and leaves with the next toggle, so none is lost. Pulses
  // closer together than one round trip (four target cycles and two source
  // cycles) merge into one target pulse, which is enough for sticky event bits.
  // While the target side is being flushed, pending and new pulses are dropped,
  // because its reset returns a stale acknowledge and a held pulse would
  // otherwise leave after the flush and be recorded.
  assign launch = source_flush ? '0 : ~(toggle ^ acknowledge) & (pending | source_pulse);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      toggle <= '0;
      pending <= '0;
    end else begin
      toggle <= toggle ^ launch;
      pending <= source_flush ? '0 : (pending | source_pulse) & ~launch;
    end
  end

  sync_2ff #(
    .WIDTH(WIDTH)
  ) u_acknowledge_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (toggle_seen),
    .q    (acknowledge)
  );

  // target side
  // A reset of either side can change toggle against toggle_seen. The toggle
  // crosses in three stages, so such a change arrives while target_ready is
  // still low, and toggle_seen follows it without raising a pulse.
  sync_3ff #(
    .WIDTH(WIDTH)
  ) u_toggle_sync (
    .clk  (target_clk),
    .rst_n(target_rst_n),
    .d    (toggle),
    .q    (toggle_sync)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign target_pulse = target_ready ? toggle_sync ^ toggle_seen : '0;

endmodule
