`timescale 1ns/1ps

module xcheck_tb;

  localparam int INPUTS = 15;

  logic clk_drive;
  logic rst_n_drive;
  logic pclk_drive;
  logic presetn_drive;
  logic eq_valid_drive;
  logic [71:0] eq_data_drive;
  logic dec_ready_drive;
  logic apb_psel_drive;
  logic apb_penable_drive;
  logic apb_pwrite_drive;
  logic [11:0] apb_paddr_drive;
  logic [31:0] apb_pwdata_drive;
  logic test_mode_drive;
  logic scan_en_drive;
  logic [7:0] scan_in_drive;

  wire clk;
  wire rst_n;
  wire pclk;
  wire presetn;
  wire eq_valid;
  wire [71:0] eq_data;
  wire dec_ready;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire test_mode;
  wire scan_en;
  wire [7:0] scan_in;

  wire eq_ready;
  wire dec_valid;
  wire dec_last;
  wire [47:0] dec_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [7:0] scan_out;

  // +undriven=NAME leaves that input floating, to show that the check fails
  logic [INPUTS-1:0] undriven;
  string undriven_name;

  assign clk = undriven[0] ? 1'bz : clk_drive;
  assign rst_n = undriven[1] ? 1'bz : rst_n_drive;
  assign pclk = undriven[2] ? 1'bz : pclk_drive;
  assign presetn = undriven[3] ? 1'bz : presetn_drive;
  assign eq_valid = undriven[4] ? 1'bz : eq_valid_drive;
  assign eq_data = undriven[5] ? 'z : eq_data_drive;
  assign dec_ready = undriven[6] ? 1'bz : dec_ready_drive;
  assign apb_psel = undriven[7] ? 1'bz : apb_psel_drive;
  assign apb_penable = undriven[8] ? 1'bz : apb_penable_drive;
  assign apb_pwrite = undriven[9] ? 1'bz : apb_pwrite_drive;
  assign apb_paddr = undriven[10] ? 'z : apb_paddr_drive;
  assign apb_pwdata = undriven[11] ? 'z : apb_pwdata_drive;
  assign test_mode = undriven[12] ? 1'bz : test_mode_drive;
  assign scan_en = undriven[13] ? 1'bz : scan_en_drive;
  assign scan_in = undriven[14] ? 'z : scan_in_drive;

  nakhodka_drm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .eq_valid   (eq_valid),
    .eq_ready   (eq_ready),
    .eq_data    (eq_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_last   (dec_last),
    .dec_data   (dec_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq    (apb_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, 80 MHz and 25 MHz
  initial begin
    clk_drive = 1'b0;
    forever #6.25 clk_drive = ~clk_drive;
  end

  initial begin
    pclk_drive = 1'b0;
    forever #20 pclk_drive = ~pclk_drive;
  end

  // control outputs after reset
  logic checking;
  int samples;
  int clk_samples;
  int pclk_samples;
  int failures;
  string first_failure;

  task automatic sample(input string name, input logic value);
    samples = samples + 1;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (failures == 0) begin
        first_failure = $sformatf("%s is %b at %0.1f ns", name, value, $realtime);
      end
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples = clk_samples + 1;
      sample("eq_ready", eq_ready);
      sample("dec_valid", dec_valid);
      sample("dec_last", dec_last);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples = pclk_samples + 1;
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
      sample("apb_irq", apb_irq);
    end
  end

  // apb transfer, started just after a pclk edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    apb_psel_drive = 1'b1;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = write;
    apb_paddr_drive = address;
    apb_pwdata_drive = data;
    @(posedge pclk_drive);
    #1;
    apb_penable_drive = 1'b1;
    waits = 0;
    @(negedge pclk_drive);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits = waits + 1;
      @(negedge pclk_drive);
    end
    @(posedge pclk_drive);
    #1;
    apb_psel_drive = 1'b0;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = 1'b0;
  endtask

  // Icarus mishandles a case statement on strings, so the names are compared
  // one by one.
  function automatic int input_index(input string name);
    int index;
    index = -1;
    if (name == "clk") index = 0;
    if (name == "rst_n") index = 1;
    if (name == "pclk") index = 2;
    if (name == "presetn") index = 3;
    if (name == "eq_valid") index = 4;
    if (name == "eq_data") index = 5;
    if (name == "dec_ready") index = 6;
    if (name == "apb_psel") index = 7;
    if (name == "apb_penable") index = 8;
    if (name == "apb_pwrite") index = 9;
    if (name == "apb_paddr") index = 10;
    if (name == "apb_pwdata") index = 11;
    if (name == "test_mode") index = 12;
    if (name == "scan_en") index = 13;
    if (name == "scan_in") index = 14;
    return index;
  endfunction

  initial begin
    int index;

    checking = 1'b0;
    samples = 0;
    clk_samples = 0;
    pclk_samples = 0;
    failures = 0;
    undriven = '0;
    if ($value$plusargs("undriven=%s", undriven_name)) begin
      index = input_index(undriven_name);
      if (index < 0) begin
        $display("XCHECK FAIL unknown input %s", undriven_name);
        $finish;
      end
      undriven[index] = 1'b1;
      $display("XCHECK input %s left undriven", undriven_name);
    end

    // every input driven, both resets held
    rst_n_drive = 1'b0;
    presetn_drive = 1'b0;
    eq_valid_drive = 1'b0;
    eq_data_drive = '0;
    dec_ready_drive = 1'b1;
    apb_psel_drive = 1'b0;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = 1'b0;
    apb_paddr_drive = '0;
    apb_pwdata_drive = '0;
    test_mode_drive = 1'b0;
    scan_en_drive = 1'b0;
    scan_in_drive = '0;

    repeat (8) @(posedge pclk_drive);
    #3;
    rst_n_drive = 1'b1;
    presetn_drive = 1'b1;
    checking = 1'b1;

    // idle, then a few accesses
    repeat (20) @(posedge pclk_drive);
    #1;
    apb_access(1'b0, 12'h010, 32'h0);
    apb_access(1'b1, 12'h018, 32'h0000_001f);
    apb_access(1'b1, 12'h000, 32'h0000_1105);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h020, 32'h0);
    apb_access(1'b1, 12'h00c, 32'h0);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b1, 12'h014, 32'h0000_001f);
    repeat (20) @(posedge pclk_drive);

    // a clock that never toggled leaves its outputs unchecked
    if (clk_samples < 100 || pclk_samples < 40) begin
      $display("XCHECK FAIL only %0d clk and %0d pclk samples", clk_samples, pclk_samples);
    end else if (failures != 0) begin
      $display("XCHECK FAIL %s (%0d of %0d samples unknown)", first_failure, failures, samples);
    end else begin
      $display("XCHECK PASS %0d samples", samples);
    end
    $finish;
  end

endmodule
