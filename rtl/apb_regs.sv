module apb_regs
  import nakhodka_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        push,
  output descriptor_t push_desc,
  input  logic [2:0]  fifo_level,
  input  logic        fifo_full,
  input  logic        core_ready,

  input  logic [3:0]  core_events
);

  localparam logic [11:0] DESC0_ADDRESS = 12'h000;
  localparam logic [11:0] DESC1_ADDRESS = 12'h004;
  localparam logic [11:0] DESC2_ADDRESS = 12'h008;
  localparam logic [11:0] PUSH_ADDRESS = 12'h00c;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h018;

  localparam int DESC0 = 0;
  localparam int DESC1 = 1;
  localparam int DESC2 = 2;
  localparam int PUSH = 3;
  localparam int STATUS = 4;
  localparam int EVENTS = 5;
  localparam int IRQ_ENABLE = 6;

  logic [6:0]  select;
  logic [6:0]  select_q;
  logic        write_q;
  logic        access;
  logic        complete;
  logic [6:0]  write_select;
  logic [31:0] read_data;

  logic [15:0] desc0;
  logic [9:0]  desc1_n_re;
  logic [10:0] desc1_k;
  logic [30:0] desc2;
  logic [4:0]  events;
  logic [4:0]  irq_enable;
  logic [2:0]  last_refusal;

  logic        n_sub_valid;
  logic        n_re_valid;
  logic        k_small;
  logic        k_large;
  logic        k_valid;
  logic [2:0]  refusal_cause;
  logic        push_request;
  logic        push_refused;
  logic [4:0]  events_set;
  logic [4:0]  events_clear;

  // address decode
  assign select[DESC0] = paddr == DESC0_ADDRESS;
  assign select[DESC1] = paddr == DESC1_ADDRESS;
  assign select[DESC2] = paddr == DESC2_ADDRESS;
  assign select[PUSH] = paddr == PUSH_ADDRESS;
  assign select[STATUS] = paddr == STATUS_ADDRESS;
  assign select[EVENTS] = paddr == EVENTS_ADDRESS;
  assign select[IRQ_ENABLE] = paddr == IRQ_ENABLE_ADDRESS;

  // The decode is registered in every cycle without a reset. Address and
  // direction hold from the setup phase to the end of the access, so an
  // access that waits across the release of rst_n still finds its own decode.
  always_ff @(posedge pclk) begin
    select_q <= select;
    write_q <= pwrite;
  end

  assign pready = rst_n;
  assign access = psel && penable;
  assign complete = access && pready;
  assign write_select = (complete && write_q) ? select_q : '0;

  // staging registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      desc0 <= '0;
      desc1_n_re <= '0;
      desc1_k <= '0;
      desc2 <= '0;
      irq_enable <= '0;
    end else begin
      if (write_select[DESC0]) begin
        desc0 <= pwdata[15:0];
      end
      if (write_select[DESC1]) begin
        desc1_n_re <= pwdata[9:0];
        desc1_k <= pwdata[26:16];
      end
      if (write_select[DESC2]) begin
        desc2 <= pwdata[30:0];
      end
      if (write_select[IRQ_ENABLE]) begin
        irq_enable <= pwdata[4:0];
      end
    end
  end

  assign push_desc.harq = desc0[0];
  assign push_desc.new_block = desc0[1];
  assign push_desc.final_window = desc0[2];
  assign push_desc.rv = desc0[4:3];
  assign push_desc.qam16 = desc0[5];
  assign push_desc.n_sub = desc0[10:6];
  assign push_desc.llr_shift = desc0[15:12];
  assign push_desc.n_re = desc1_n_re;
  assign push_desc.k = desc1_k;
  assign push_desc.c_init = desc2;

  // push checks, lowest cause first
  assign n_sub_valid = push_desc.n_sub >= 5'd1 && push_desc.n_sub <= 5'd16;
  assign n_re_valid = push_desc.n_re >= 10'd24 && push_desc.n_re <= 10'd936;
  assign k_small = push_desc.k >= 11'd40 && push_desc.k <= 11'd512 && push_desc.k[2:0] == 3'd0;
  assign k_large = push_desc.k >= 11'd528 && push_desc.k <= 11'd1024 && push_desc.k[3:0] == 4'd0;
  assign k_valid = k_small || k_large;

  always_comb begin
    if (fifo_full) begin
      refusal_cause = 3'd1;
    end else if (!core_ready) begin
      refusal_cause = 3'd2;
    end else if (!n_sub_valid) begin
      refusal_cause = 3'd3;
    end else if (!n_re_valid) begin
      refusal_cause = 3'd4;
    end else if (!k_valid) begin
      refusal_cause = 3'd5;
    end else begin
      refusal_cause = 3'd0;
    end
  end

  assign push_request = write_select[PUSH];
  assign push_refused = push_request && refusal_cause != 3'd0;
  assign push = push_request && refusal_cause == 3'd0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      last_refusal <= '0;
    end else if (push_refused) begin
      last_refusal <= refusal_cause;
    end
  end

  // events, a new event wins over a clear in the same cycle
  assign events_set = {push_refused, core_events};
  assign events_clear = write_select[EVENTS] ? pwdata[4:0] : '0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | events_set;
    end
  end

  assign irq = |(events & irq_enable);

  // response
  assign pslverr = access && (select_q == '0 || push_refused);

  always_comb begin
    case (paddr)
      DESC0_ADDRESS: read_data = {16'd0, desc0};
      DESC1_ADDRESS: read_data = {5'd0, desc1_k, 6'd0, desc1_n_re};
      DESC2_ADDRESS: read_data = {1'b0, desc2};
      STATUS_ADDRESS: read_data = {24'd0, last_refusal, core_ready, fifo_full, fifo_level};
      EVENTS_ADDRESS: read_data = {27'd0, events};
      IRQ_ENABLE_ADDRESS: read_data = {27'd0, irq_enable};
      default: read_data = '0;
    endcase
  end

  // read data is taken from the cycle before the access completes
  always_ff @(posedge pclk) begin
    if (psel) begin
      prdata <= read_data;
    end
  end

endmodule
