package nakhodka_pkg;

  typedef struct packed {
    logic [30:0] c_init;
    logic [10:0] k;
    logic [9:0]  n_re;
    logic [3:0]  llr_shift;
    logic [4:0]  n_sub;
    logic        qam16;
    logic [1:0]  rv;
    logic        final_window;
    logic        new_block;
    logic        harq;
  } descriptor_t;

  typedef struct packed {
    logic        harq;
    logic        new_block;
    logic        final_window;
    logic [1:0]  rv;
    logic [10:0] k;
    logic [11:0] e;
  } window_t;

  localparam int LLR_BUFFER_DEPTH = 128;

  localparam int DEFAULT_LANES = 8;

endpackage
