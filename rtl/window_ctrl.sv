module window_ctrl
  import nakhodka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  descriptor_t desc,
  output logic        desc_pop,

  output logic        win_valid,
  output window_t     win,
  input  logic        win_ready,

  input  logic        window_end,
  output logic        window_held_next,
  output logic        window_handed,
  output descriptor_t current
);

  logic running;
  logic window_held;
  logic handed;

  // desc_pop stays low in reset whatever desc_valid shows, because no port
  // may take a transfer then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign desc_pop         = running & desc_valid & (~window_held | window_end);
  assign window_held_next = desc_pop | (window_held & ~window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_held <= 1'b0;
      handed      <= 1'b0;
    end else begin
      window_held <= window_held_next;
      if (desc_pop) begin
        handed <= 1'b0;
      end else if (win_valid && win_ready) begin
        handed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      current <= desc;
    end
  end

  // hand-off to soft_path
  assign win_valid     = window_held & ~handed;
  assign window_handed = handed;

  assign win.harq         = current.harq;
  assign win.new_block    = current.new_block;
  assign win.final_window = current.final_window;
  assign win.rv           = current.rv;
  assign win.k            = current.k;
  assign win.e            = current.qam16 ? {current.n_re, 2'b00} : {1'b0, current.n_re, 1'b0};

endmodule
