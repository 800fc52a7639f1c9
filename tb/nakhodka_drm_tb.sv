module nakhodka_drm_tb;

  import nakhodka_pkg::*;

  localparam int MAX_DESCRIPTORS = 1024;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_EXPECTED = 1 << 16;
  localparam int MAX_BLOCKS = 1024;

  localparam logic [11:0] DESC0 = 12'h000;
  localparam logic [11:0] DESC1 = 12'h004;
  localparam logic [11:0] DESC2 = 12'h008;
  localparam logic [11:0] PUSH = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] EVENTS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;

  localparam logic [31:0] DESC0_MASK = 32'h0000_FFFF;
  localparam logic [31:0] DESC1_MASK = 32'h07FF_03FF;
  localparam logic [31:0] DESC2_MASK = 32'h7FFF_FFFF;

  localparam int CAUSE_FULL = 1;
  localparam int CAUSE_NOT_READY = 2;
  localparam int CAUSE_N_SUB = 3;
  localparam int CAUSE_N_RE = 4;
  localparam int CAUSE_K = 5;

  localparam realtime PCLK_PERIOD_NS = 40.0;
  localparam int SWEEP_STEPS = 16;
  localparam int FLUSH_PCLK_CYCLES = 8;
  localparam int OVERLAP_FILL_CYCLES = 8;
  // REs per 1000 cycles for a QPSK window that adds onto written positions during a readout
  localparam int OVERLAP_QPSK_RATE = (DEFAULT_LANES == 8) ? 2000 : 1030;
  localparam int LATENCY_LIMIT = 520 + 115 * (8 - DEFAULT_LANES);
  localparam int FLUSH_FALL_BEAT = 40;
  localparam int FLUSH_FAULT_BEAT = 60;
  localparam int FLUSH_PCLK_WAIT = 20;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic eq_valid = 1'b0;
  logic eq_ready;
  logic [71:0] eq_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic dec_last;
  logic [47:0] dec_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  nakhodka_drm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_half_ns = 6.25;

  initial begin
    real period_ns = 0.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // pclk is offset from clk so that the two domains rarely share an edge
  initial begin
    #3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // run settings, with several cases run one after another where +test lists them
  string test_list = "workload";
  string test_name = "workload";
  int eq_gap_pct = 0;
  int dec_stall_pct = 0;
  int seed = 1;

  // case data
  logic [31:0] desc_words [MAX_DESCRIPTORS * 3];
  logic [71:0] beats [MAX_BEATS];
  logic [48:0] expected [MAX_EXPECTED];
  logic [31:0] info [4];
  logic [31:0] block_marks [MAX_BLOCKS * 2];
  logic [31:0] beat_faults [MAX_BEATS];
  int window_first [MAX_DESCRIPTORS + 1];
  byte window_pause [MAX_BEATS];
  int descriptor_count = 0;
  int beat_count = 0;
  int expected_count = 0;
  int block_count = 0;
  bit fault_case = 1'b0;

  // progress and results
  int cycle = 0;
  int errors = 0;
  int last_activity = 0;
  int cycle_limit = 2_000_000;
  bit finished = 1'b0;
  bit judging = 1'b0;

  // equalizer driver state
  int beat_next = 0;
  int beat_limit = 0;
  int beat_jump = -1;
  bit eq_hold = 1'b0;
  bit eq_spare = 1'b0;
  int beat_window = 0;
  int beat_cycle [MAX_BEATS];
  int re_count = 0;
  int beats_taken = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  realtime first_beat_time = 0;
  realtime last_beat_time = 0;
  int fault_pending = 0;
  int faults_seen = 0;
  int paused = 0;

  // decoder sink and scoreboard state
  int dec_index = 0;
  bit dec_held = 1'b0;
  logic [48:0] dec_held_beat = '0;
  int block_next = 0;
  int worst_latency = -1;
  string worst_case = "";
  int worst_block = -1;
  int case_worst_latency = -1;
  int case_worst_block = -1;
  int mismatches = 0;
  int transfer_block = 0;
  int block_transfer_first [MAX_BLOCKS];
  int block_transfer_last [MAX_BLOCKS];
  bit expect_quiet = 1'b0;
  int discarded = 0;

  // apb bookkeeping
  int push_accepted = 0;
  int expected_cause = 0;
  bit refused_since_clear = 1'b0;
  int access_waits = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR [%0t, clk cycle %0d] %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (judging)
      case_summary();
    if (worst_latency >= 0) begin
      $display("worst block %0d of %s, latency %0d cycles", worst_block, worst_case, worst_latency);
      $display("FIGURE block_latency_cycles %0d", worst_latency);
      $display("FIGURE lanes %0d", DEFAULT_LANES);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void case_summary();
    report_rate();
    if (case_worst_latency >= 0)
      $display("%s: worst latency %0d cycles, block %0d", test_name, case_worst_latency, case_worst_block);
    $display("%s: %0d beats taken of %0d, %0d decoder beats checked and %0d discarded of %0d, %0d mismatches, %0d errors",
             test_name, beats_taken, beat_count, dec_index - discarded, discarded, expected_count, mismatches, errors);
  endfunction

  // a block over the limit is reported here and judged by the sign-off goal on the figure
  function automatic void note_latency(input int block, input int latency);
    if (latency > LATENCY_LIMIT)
      $display("block %0d of %s: latency %0d cycles, over the limit of %0d", block, test_name, latency, LATENCY_LIMIT);
    if (latency > case_worst_latency) begin
      case_worst_latency = latency;
      case_worst_block = block;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_case = test_name;
      worst_block = block;
    end
  endfunction

  function automatic void report_rate();
    string name;
    int span;
    longint rate;
    case (test_name)
      "workload": name = "re_per_kcycle";
      "onesub_16qam": name = "re_per_kcycle_onesub_16qam";
      "onesub_qpsk": name = "re_per_kcycle_onesub_qpsk";
      "b2b_blocks": name = "re_per_kcycle_b2b_blocks";
      default: name = "";
    endcase
    if (name == "" || first_beat_cycle < 0)
      return;
    if (eq_gap_pct != 0 || dec_stall_pct != 0) begin
      $display("no rate figure, since the run has gaps or back-pressure");
      return;
    end
    span = last_beat_cycle - first_beat_cycle + 1;
    rate = (longint'(re_count) * 1000) / span;
    $display("%0d REs in %0d cycles", re_count, span);
    $display("FIGURE %s %0d", name, rate);
    if (test_name == "workload") begin
      $display("FIGURE traffic_start_ns %0.1f", first_beat_time);
      $display("FIGURE traffic_end_ns %0.1f", last_beat_time);
    end
  endfunction

  // case files
  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int n_sub_of(int index);
    return int'(desc_words[3 * index][10:6]);
  endfunction

  function automatic int n_re_of(int index);
    return int'(desc_words[3 * index + 1][9:0]);
  endfunction

  function automatic int last_of(int block);
    return int'(block_marks[2 * block]);
  endfunction

  function automatic int first_of(int block);
    return int'(block_marks[2 * block + 1]);
  endfunction

  task automatic load_case();
    string folder = {"tests/cases/", test_name, "/"};
    string names [5] = '{"desc.hex", "beats.hex", "expect.hex", "info.hex", "blocks.hex"};
    int beat;
    foreach (names[i]) begin
      if (!readable({folder, names[i]})) begin
        fail({"cannot read ", folder, names[i]});
        finish_run();
      end
    end
    foreach (info[i])
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    descriptor_count = int'(info[0]);
    beat_count = int'(info[1]);
    expected_count = int'(info[2]);
    block_count = int'(info[3]);
    if (descriptor_count < 1 || descriptor_count > MAX_DESCRIPTORS || beat_count < 1 || beat_count > MAX_BEATS
        || expected_count > MAX_EXPECTED || block_count > MAX_BLOCKS) begin
      fail($sformatf("case sizes out of range: %0d descriptors, %0d beats, %0d decoder beats, %0d blocks",
                     descriptor_count, beat_count, expected_count, block_count));
      finish_run();
    end
    $readmemh({folder, "desc.hex"}, desc_words, 0, 3 * descriptor_count - 1);
    $readmemh({folder, "beats.hex"}, beats, 0, beat_count - 1);
    if (expected_count > 0)
      $readmemh({folder, "expect.hex"}, expected, 0, expected_count - 1);
    if (block_count > 0)
      $readmemh({folder, "blocks.hex"}, block_marks, 0, 2 * block_count - 1);
    for (int i = 0; i < beat_count; i++)
      beat_faults[i] = '0;
    if (fault_case) begin
      if (!readable({folder, "events.hex"})) begin
        fail({"cannot read ", folder, "events.hex"});
        finish_run();
      end
      $readmemh({folder, "events.hex"}, beat_faults, 0, beat_count - 1);
    end

    // window boundaries, counted the way the core counts REs
    beat = 0;
    for (int d = 0; d < descriptor_count; d++) begin
      window_first[d] = beat;
      for (int s = 0; s < n_sub_of(d); s++) begin
        int count = 0;
        while (count < n_re_of(d) && beat < beat_count) begin
          count += (beats[beat][70] && count + 1 < n_re_of(d)) ? 2 : 1;
          beat++;
        end
      end
    end
    window_first[descriptor_count] = beat;
    if (beat != beat_count)
      fail($sformatf("descriptors cover %0d beats, the case has %0d", beat, beat_count));

    // in runs with gaps the last beat of window d waits another d mod 4 cycles, so that the next
    // window's first lane group queues behind the last LLRs for odd and even numbers of cycles
    for (int i = 0; i < beat_count; i++)
      window_pause[i] = 0;
    if (eq_gap_pct > 0) begin
      for (int d = 0; d < descriptor_count; d++) begin
        if (window_first[d + 1] > window_first[d])
          window_pause[window_first[d + 1] - 1] = byte'(d % 4);
      end
    end

    for (int b = 0; b < block_count; b++) begin
      if (last_of(b) >= beat_count || first_of(b) >= expected_count || (b > 0 && first_of(b) <= first_of(b - 1)))
        fail($sformatf("block %0d marks out of range: last beat %0d, first decoder beat %0d", b, last_of(b), first_of(b)));
    end
    $display("case %s: %0d descriptors, %0d beats, %0d decoder beats, %0d blocks",
             test_name, descriptor_count, beat_count, expected_count, block_count);
  endtask

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit || cycle - last_activity > 20_000) begin
      fail($sformatf("watchdog: no finish after %0d cycles, the last %0d without a transfer", cycle,
                     cycle - last_activity));
      finish_run();
    end
  end

  // equalizer driver
  always @(posedge clk) begin
    if (eq_valid && eq_ready) begin
      last_activity = cycle;
      if (!rst_n)
        fail("beat taken during core reset");
      else if (eq_spare)
        fail("spare beat taken with no window left");
      else begin
        while (beat_window < descriptor_count && beat_next >= window_first[beat_window + 1])
          beat_window++;
        if (beat_window >= push_accepted)
          fail($sformatf("beat %0d taken before descriptor %0d was pushed", beat_next, beat_window));
        beat_cycle[beat_next] = cycle;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
          first_beat_time = $realtime;
        end
        last_beat_cycle = cycle;
        last_beat_time = $realtime;
        re_count += beats[beat_next][70] ? 2 : 1;
        beats_taken++;
        expect_quiet = 1'b0;
        if (fault_case && beat_faults[beat_next][2:0] != 3'b000) begin
          fault_pending = int'(beat_faults[beat_next][2:0]);
          eq_hold = 1'b1;
        end
        beat_next++;
      end
    end
    if (judging && !rst_n && eq_ready)
      fail("eq_ready high during core reset");

    if (beat_jump >= 0) begin
      beat_next = beat_jump;
      beat_jump = -1;
      eq_valid <= 1'b0;
    end else if (eq_valid && !eq_ready)
      ;
    else if (beat_next < beat_limit && !eq_hold && paused < int'(window_pause[beat_next])) begin
      paused++;
      eq_valid <= 1'b0;
    end else if (beat_next < beat_limit && !eq_hold && $urandom_range(99) >= eq_gap_pct) begin
      paused = 0;
      eq_valid <= 1'b1;
      eq_data <= beats[beat_next];
    end else if (eq_spare) begin
      eq_valid <= 1'b1;
      eq_data <= beats[0];
    end else
      eq_valid <= 1'b0;
  end

  // decoder sink and scoreboard
  always @(posedge clk) begin
    if (!rst_n) begin
      if (judging && dec_valid)
        fail("dec_valid high during core reset");
      dec_held = 1'b0;
    end else begin
      if (dec_held && (!dec_valid || {dec_last, dec_data} != dec_held_beat))
        fail($sformatf("decoder beat %0d changed or dropped before its transfer", dec_index));
      if (expect_quiet && dec_valid)
        fail($sformatf("decoder beat presented after a core reset, before any new beat was taken: last %0b data %012h",
                       dec_last, dec_data));

      // latency, from the transfer of the block's last RE to the first cycle its first beat is presented
      if (dec_valid && block_next < block_count && dec_index == first_of(block_next)) begin
        if (beat_next <= last_of(block_next))
          fail($sformatf("block %0d presented before its last RE (beat %0d) was taken", block_next, last_of(block_next)));
        else
          note_latency(block_next, cycle - beat_cycle[last_of(block_next)]);
        block_next++;
      end

      if (dec_valid && dec_ready) begin
        last_activity = cycle;
        if (dec_index >= expected_count)
          fail($sformatf("decoder beat %0d beyond the %0d expected: got last %0b data %012h", dec_index, expected_count,
                         dec_last, dec_data));
        else if ({dec_last, dec_data} !== expected[dec_index]) begin
          mismatches++;
          fail($sformatf("decoder beat %0d: expected last %0b data %012h, got last %0b data %012h", dec_index,
                         expected[dec_index][48], expected[dec_index][47:0], dec_last, dec_data));
        end
        while (transfer_block + 1 < block_count && first_of(transfer_block + 1) <= dec_index)
          transfer_block++;
        if (transfer_block < block_count) begin
          if (block_transfer_first[transfer_block] < 0)
            block_transfer_first[transfer_block] = cycle;
          block_transfer_last[transfer_block] = cycle;
        end
        dec_index++;
      end
      dec_held = dec_valid && !dec_ready;
      dec_held_beat = {dec_last, dec_data};
    end
    dec_ready <= $urandom_range(99) >= dec_stall_pct;
  end

  // apb master
  // signals change 1 ns after the pclk edge by blocking assignment, because verilator runs a nonblocking
  // assignment in an initial process as a blocking one, and responses are sampled on the edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    @(posedge pclk);
    access_waits = 0;
    while (!apb_pready && access_waits < 32) begin
      access_waits++;
      @(posedge pclk);
    end
    if (!apb_pready)
      fail($sformatf("apb access to %03h not completed after %0d wait states", address, access_waits));
    data_out = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %08h to %03h answered with pslverr", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %03h answered with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // apb_irq may follow EVENTS and IRQ_ENABLE through one register stage
  task automatic expect_irq(input bit level, input string what);
    repeat (2) @(posedge pclk);
    if (apb_irq !== level)
      fail($sformatf("%s: apb_irq is %0b, expected %0b", what, apb_irq, level));
  endtask

  task automatic stage_words(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2);
    write_register(DESC0, word0);
    write_register(DESC1, word1);
    write_register(DESC2, word2);
  endtask

  task automatic stage_descriptor(input int index);
    stage_words(desc_words[3 * index], desc_words[3 * index + 1], desc_words[3 * index + 2]);
  endtask

  // push the staged words and return the refusal cause, or 0
  task automatic push_staged(output int cause);
    bit error;
    logic [31:0] status;
    apb_write(PUSH, 32'h0, error);
    cause = 0;
    if (error) begin
      read_register(STATUS, status);
      cause = int'(status[7:5]);
      if (cause == 0)
        fail("push refused but STATUS[7:5] reads 0");
      expected_cause = cause;
      refused_since_clear = 1'b1;
    end
  endtask

  task automatic expect_refusal(input int cause, input string what);
    int got;
    push_staged(got);
    if (got != cause)
      fail($sformatf("%s: push gave cause %0d, expected %0d", what, got, cause));
    expected_cause = cause;
    refused_since_clear = 1'b1;
  endtask

  task automatic check_status(output logic [31:0] status);
    read_register(STATUS, status);
    if (status[2:0] > 3'd4 || status[3] != (status[2:0] == 3'd4))
      fail($sformatf("STATUS %08h: count and full flag disagree", status));
  endtask

  // a push refused for a full FIFO is repeated with PUSH alone, since the staging registers hold their words
  task automatic push_descriptor(input int index);
    logic [31:0] status;
    int cause;
    int tries = 0;
    stage_descriptor(index);
    forever begin
      service_faults();
      push_staged(cause);
      if (cause == 0)
        break;
      if (cause != CAUSE_FULL) begin
        fail($sformatf("push of descriptor %0d refused with cause %0d", index, cause));
        break;
      end
      check_status(status);
      if (!status[4])
        fail($sformatf("STATUS[4] clear while pushing descriptor %0d", index));
      tries++;
      if (tries > 20_000) begin
        fail($sformatf("descriptor %0d never taken", index));
        break;
      end
      repeat (4) @(posedge pclk);
    end
    push_accepted = index + 1;
  endtask

  // fault events, checked one faulty beat at a time while the equalizer waits
  task automatic service_faults();
    logic [31:0] events;
    logic [3:1] wanted;
    int polls = 0;
    if (!fault_case || fault_pending == 0)
      return;
    wanted = fault_pending[2:0];
    do begin
      read_register(EVENTS, events);
      polls++;
    end while ((events[3:1] & wanted) != wanted && polls < 40);
    if (events[3:1] != wanted)
      fail($sformatf("beat %0d: EVENTS[3:1] reads %03b, expected %03b", beat_next - 1, events[3:1], wanted));
    expect_irq(1'b1, "fault event enabled");
    write_register(EVENTS, {28'h0, wanted, 1'b0});
    expect_register(EVENTS, 32'h0000_000E, 32'h0, "fault events after W1C");
    expect_irq(1'b0, "fault events cleared");
    faults_seen++;
    fault_pending = 0;
    eq_hold = 1'b0;
  endtask

  // resets
  task automatic release_presetn();
    @(negedge pclk);
    presetn = 1'b1;
    expected_cause = 0;
    refused_since_clear = 1'b0;
  endtask

  task automatic release_rst_n();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[4] && polls < 50);
    if (!status[4])
      fail("STATUS[4] not set after both resets were released");
  endtask

  task automatic power_on_reset();
    release_presetn();
    repeat (2) @(posedge clk);
    release_rst_n();
    repeat (4) @(posedge pclk);
    wait_core_ready();
  endtask

  task automatic wait_traffic(input int beats_wanted, input int decoder_wanted);
    while (beat_next < beats_wanted || dec_index < decoder_wanted) begin
      service_faults();
      @(posedge pclk);
    end
  endtask

  // closing checks
  task automatic closing_checks();
    logic [31:0] status;
    logic [31:0] events;
    eq_spare = 1'b1;
    repeat (300) @(posedge clk);
    eq_spare = 1'b0;
    check_status(status);
    if (status[2:0] != 3'd0 || !status[4] || int'(status[7:5]) != expected_cause)
      fail($sformatf("STATUS reads %08h at the end, expected count 0, core ready, cause %0d", status, expected_cause));
    read_register(EVENTS, events);
    if (events[3:1] != 3'b000)
      fail($sformatf("EVENTS reads %08h at the end: a beat fault was reported", events));
    if (events[0] != (block_count > 0))
      fail($sformatf("EVENTS[0] reads %0b with %0d blocks done", events[0], block_count));
    if (events[4] != refused_since_clear)
      fail($sformatf("EVENTS[4] reads %0b, expected %0b", events[4], refused_since_clear));
    write_register(EVENTS, 32'h1F);
    expect_register(EVENTS, 32'h1F, 32'h0, "EVENTS after W1C of every bit");
    refused_since_clear = 1'b0;
  endtask

  // plain runs
  task automatic run_traffic();
    int first = 0;
    power_on_reset();
    if (test_name == "random")
      fill_fifo(first);
    beat_limit = beat_count;
    for (int d = first; d < descriptor_count; d++)
      push_descriptor(d);
    wait_traffic(beat_count, expected_count);
    closing_checks();
  endtask

  // with the equalizer held, push until the FIFO refuses as full, then try a bad descriptor on the full FIFO
  task automatic fill_fifo(output int pushed);
    logic [31:0] status;
    int cause = 0;
    beat_limit = 0;
    pushed = 0;
    while (pushed < descriptor_count && cause == 0) begin
      stage_descriptor(pushed);
      push_staged(cause);
      if (cause == 0) begin
        pushed++;
        push_accepted = pushed;
      end
    end
    if (cause != CAUSE_FULL)
      fail($sformatf("no push refused as full after %0d descriptors (cause %0d)", pushed, cause));
    read_register(STATUS, status);
    if (status[7:0] != 8'h3C)
      fail($sformatf("STATUS reads %08h with the FIFO full, expected cause 1, ready, full, count 4", status));
    $display("FIFO full after %0d descriptors", pushed);
    if (pushed != 5)
      fail($sformatf("%0d descriptors taken before the FIFO was full, expected 5 (one held, four queued)", pushed));
    if (pushed < descriptor_count) begin
      write_register(DESC0, desc_words[3 * pushed] & ~32'h07C0);
      expect_refusal(CAUSE_FULL, "n_sub 0 into a full FIFO");
    end
  endtask

  // register map, refusal causes and events before and during traffic
  task automatic run_faults();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int cause;
    int d;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h002};

    // apb side alone out of reset
    release_presetn();
    repeat (4) @(posedge pclk);

    // reset values
    expect_register(DESC0, '1, 32'h0, "DESC0 after reset");
    expect_register(DESC1, '1, 32'h0, "DESC1 after reset");
    expect_register(DESC2, '1, 32'h0, "DESC2 after reset");
    expect_register(PUSH, '1, 32'h0, "PUSH read");
    expect_register(STATUS, 32'hFF, 32'h0, "STATUS with the core in reset");
    expect_register(EVENTS, 32'h1F, 32'h0, "EVENTS after reset");
    expect_register(IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE after reset");
    if (apb_irq !== 1'b0)
      fail("apb_irq high after reset");

    // read-back
    stage_words('1, '1, '1);
    write_register(IRQ_ENABLE, '1);
    expect_register(DESC0, '1, DESC0_MASK, "DESC0 all ones");
    expect_register(DESC1, '1, DESC1_MASK, "DESC1 all ones");
    expect_register(DESC2, '1, DESC2_MASK, "DESC2 all ones");
    expect_register(IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE all ones");
    stage_words(32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hC3C3_3C3C);
    write_register(IRQ_ENABLE, 32'h0000_0015);
    expect_register(DESC0, '1, 32'hA5A5_5A5A & DESC0_MASK, "DESC0 pattern");
    expect_register(DESC1, '1, 32'h5A5A_A5A5 & DESC1_MASK, "DESC1 pattern");
    expect_register(DESC2, '1, 32'hC3C3_3C3C & DESC2_MASK, "DESC2 pattern");
    expect_register(IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE pattern");

    // unmapped addresses and writes to read-only registers
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped %03h: pslverr %0b, data %08h", unmapped[i], error, data));
      apb_write(unmapped[i], '1, error);
      if (!error)
        fail($sformatf("write to unmapped %03h completed without pslverr", unmapped[i]));
    end
    write_register(STATUS, '1);
    expect_register(STATUS, 32'hFF, 32'h0, "STATUS after a write to it");
    expect_register(DESC0, '1, 32'hA5A5_5A5A & DESC0_MASK, "DESC0 after unmapped writes");
    expect_register(DESC1, '1, 32'h5A5A_A5A5 & DESC1_MASK, "DESC1 after unmapped writes");
    expect_register(DESC2, '1, 32'hC3C3_3C3C & DESC2_MASK, "DESC2 after unmapped writes");
    expect_register(IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE after unmapped writes");

    // refusals while the core is in reset, also over a bad field
    write_register(IRQ_ENABLE, 32'h0);
    write_register(EVENTS, 32'h1F);
    stage_descriptor(0);
    expect_refusal(CAUSE_NOT_READY, "valid descriptor in core reset");
    write_register(DESC0, desc_words[0] & ~32'h0000_07C0);
    expect_refusal(CAUSE_NOT_READY, "n_sub 0 in core reset");
    expect_register(EVENTS, 32'h1F, 32'h10, "EVENTS after refusals");
    expect_irq(1'b0, "push refused, not enabled");
    write_register(IRQ_ENABLE, 32'h10);
    expect_irq(1'b1, "push refused, enabled");
    write_register(EVENTS, 32'h0F);
    expect_register(EVENTS, 32'h1F, 32'h10, "EVENTS after W1C of other bits");
    expect_irq(1'b1, "push refused after W1C of other bits");
    write_register(EVENTS, 32'h10);
    expect_register(EVENTS, 32'h1F, 32'h0, "EVENTS after W1C of bit 4");
    expect_irq(1'b0, "push refused after W1C");
    refused_since_clear = 1'b0;

    // core out of reset, cause kept
    release_rst_n();
    wait_core_ready();
    expect_register(STATUS, 32'hFF, 32'h50, "STATUS once the core is ready");

    // field checks, lowest cause first
    refusal_field(desc_words[0] & ~32'h07C0, 32'h0, desc_words[2], CAUSE_N_SUB, "n_sub 0 with n_re 0 and k 0");
    refusal_field((desc_words[0] & ~32'h07C0) | (32'd17 << 6), desc_words[1], desc_words[2], CAUSE_N_SUB, "n_sub 17");
    refusal_field(desc_words[0] | 32'h07C0, desc_words[1], desc_words[2], CAUSE_N_SUB, "n_sub 31");
    refusal_field(desc_words[0], (desc_words[1] & ~32'h0000_03FF) | 32'd23, desc_words[2], CAUSE_N_RE, "n_re 23");
    refusal_field(desc_words[0], (desc_words[1] & ~32'h0000_03FF) | 32'd937, desc_words[2], CAUSE_N_RE, "n_re 937");
    refusal_field(desc_words[0], 32'h0, desc_words[2], CAUSE_N_RE, "n_re 0 with k 0");
    refusal_field(desc_words[0], k_word(41), desc_words[2], CAUSE_K, "k 41");
    refusal_field(desc_words[0], k_word(32), desc_words[2], CAUSE_K, "k 32");
    refusal_field(desc_words[0], k_word(520), desc_words[2], CAUSE_K, "k 520");
    refusal_field(desc_words[0], k_word(1040), desc_words[2], CAUSE_K, "k 1040");
    refusal_field(desc_words[0], k_word(2047), desc_words[2], CAUSE_K, "k 2047");
    expect_register(STATUS, 32'h07, 32'h0, "STATUS count after refused pushes");
    write_register(EVENTS, 32'h10);
    refused_since_clear = 1'b0;

    // the FIFO-full refusal is checked here when the case has enough windows, else in the random run
    write_register(IRQ_ENABLE, 32'h0E);
    d = 0;
    if (descriptor_count >= 6)
      fill_fifo(d);

    // traffic with one faulty beat at a time
    beat_limit = beat_count;
    for (; d < descriptor_count; d++)
      push_descriptor(d);
    wait_traffic(beat_count, expected_count);
    service_faults();
    $display("%0d faulty beats reported", faults_seen);
    write_register(IRQ_ENABLE, 32'h01);
    expect_irq(1'b1, "block done enabled");
    closing_checks();
    expect_irq(1'b0, "block done cleared");
  endtask

  function automatic logic [31:0] k_word(input int k);
    return (32'(k) << 16) | (desc_words[1] & 32'h0000_03FF);
  endfunction

  task automatic refusal_field(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2,
                               input int cause, input string what);
    stage_words(word0, word1, word2);
    expect_refusal(cause, what);
  endtask

  // bench state, set afresh for every case of the run
  task automatic start_case(input string name);
    test_name = name;
    fault_case = test_name == "faults";
    beat_next = 0;
    beat_limit = 0;

    // the previous case may end with its spare beat still offered, which the jump withdraws
    beat_jump = 0;
    eq_hold = 1'b0;
    eq_spare = 1'b0;
    beat_window = 0;
    re_count = 0;
    beats_taken = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    fault_pending = 0;
    faults_seen = 0;
    paused = 0;
    dec_index = 0;
    dec_held = 1'b0;
    block_next = 0;
    case_worst_latency = -1;
    case_worst_block = -1;
    mismatches = 0;
    expect_quiet = 1'b0;
    discarded = 0;
    transfer_block = 0;
    push_accepted = 0;
    expected_cause = 0;
    refused_since_clear = 1'b0;
    load_case();
    for (int b = 0; b < block_count; b++) begin
      block_transfer_first[b] = -1;
      block_transfer_last[b] = -1;
    end
    cycle_limit = cycle + 8 * (beat_count + expected_count) + 50_000;
    last_activity = cycle;
    $display("run %s: eq gaps %0d%%, decoder stalls %0d%%, seed %0d", test_name, eq_gap_pct, dec_stall_pct, seed);
  endtask

  // stimulus
  initial begin
    string names [$];
    int from = 0;
    if ($value$plusargs("test=%s", test_list))
      ;
    if ($value$plusargs("eq_gap_pct=%d", eq_gap_pct))
      ;
    if ($value$plusargs("dec_stall_pct=%d", dec_stall_pct))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    $timeformat(-9, 1, " ns", 0);
    void'($urandom(seed));
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end

    // both resets fall after time 0 so that every register sees the edge, and outputs are judged once it has acted
    #1;
    foreach (names[i]) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      start_case(names[i]);
      repeat (4) @(posedge pclk);
      judging = 1'b1;

      case (test_name)
        "faults": run_faults();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "flush_event": run_flush_event();
        "reset_crossing": run_reset_crossing();
        "readout_overlap": begin
          run_traffic();
          report_overlap();
        end
        default: run_traffic();
      endcase

      if (dec_index != expected_count)
        fail($sformatf("%0d decoder beats seen, %0d expected", dec_index, expected_count));
      if (beat_next != beat_count)
        fail($sformatf("beats offered up to %0d, %0d in the case", beat_next, beat_count));
      if (block_next != block_count)
        fail($sformatf("%0d blocks presented, %0d expected", block_next, block_count));
      if (i + 1 < names.size())
        case_summary();
    end
    finish_run();
  end

  // both reset runs act in the middle of window 5, once six descriptors are pushed and taken
  function automatic int reset_window_cut();
    return window_first[5] + (window_first[6] - window_first[5]) / 2 + 1;
  endfunction

  task automatic fifo_drained();
    logic [31:0] status;
    int polls = 0;
    do begin
      check_status(status);
      polls++;
    end while (status[2:0] != 3'd0 && polls < 50);
    if (status[2:0] != 3'd0)
      fail($sformatf("STATUS reads %08h with window 5 taken, expected an empty FIFO", status));
  endtask

  // a core reset discards the block in readout and any queued block, and the next beat expected is the
  // first of the first block that the model ran after the reset
  task automatic cut_readout(input int resume_window, input string what);
    int cut_block = 0;
    int resumed = 0;
    while (cut_block + 1 < block_count && first_of(cut_block + 1) <= dec_index)
      cut_block++;
    while (resumed < block_count && last_of(resumed) < window_first[resume_window])
      resumed++;
    if (cut_block >= resumed || dec_index <= first_of(cut_block))
      fail($sformatf("%s outside a readout: decoder beat %0d, block %0d starts at beat %0d", what, dec_index,
                     cut_block, first_of(cut_block)));
    else
      $display("%s cuts block %0d after %0d of its %0d decoder beats", what, cut_block, dec_index - first_of(cut_block),
               first_of(cut_block + 1) - first_of(cut_block));
    discarded += (resumed < block_count ? first_of(resumed) : expected_count) - dec_index;
    dec_index = resumed < block_count ? first_of(resumed) : expected_count;
    block_next = resumed;
    dec_held = 1'b0;
    expect_quiet = 1'b1;
  endtask

  task automatic run_reset_core();
    int cut;
    int cause;
    int pulsed = 0;
    if (descriptor_count < 12) begin
      fail("the core reset case needs at least twelve descriptors");
      return;
    end
    power_on_reset();
    write_register(IRQ_ENABLE, 32'h10);
    cut = reset_window_cut();
    beat_limit = window_first[6];
    for (int d = 0; d < 6; d++)
      push_descriptor(d);

    // window 5 is taken with window 4's last beat, which four lanes or equalizer gaps delay
    wait_traffic(window_first[5], 0);
    fifo_drained();

    // core reset in the middle of window 5, with beats streaming and window 4's block in readout
    wait (beat_next >= cut);
    @(posedge clk);
    #1 rst_n = 1'b0;
    $display("core reset at clk cycle %0d, beat %0d of window 5 (beats %0d to %0d)", cycle, beat_next,
             window_first[5], window_first[6] - 1);
    beat_jump = window_first[6];
    cut_readout(6, "core reset");
    beat_limit = window_first[10];
    repeat (3) @(posedge pclk);
    expect_register(STATUS, 32'h1F, 32'h0, "STATUS during the core reset");
    stage_descriptor(6);
    expect_refusal(CAUSE_NOT_READY, "push during the core reset");
    expect_irq(1'b1, "push refused during the core reset");
    expect_register(DESC0, '1, desc_words[18] & DESC0_MASK, "DESC0 kept through the core reset");
    expect_register(DESC1, '1, desc_words[19] & DESC1_MASK, "DESC1 kept through the core reset");
    expect_register(DESC2, '1, desc_words[20] & DESC2_MASK, "DESC2 kept through the core reset");
    expect_register(IRQ_ENABLE, 32'h1F, 32'h10, "IRQ_ENABLE kept through the core reset");
    write_register(EVENTS, 32'h10);
    refused_since_clear = 1'b0;

    // a push and a beat are waiting in the first cycle after the release
    fork
      begin
        @(posedge pclk);
        #1 rst_n = 1'b1;
      end
      push_staged(cause);
    join
    if (access_waits != 0)
      fail("apb_pready low for an access after the core reset, which does not reset the APB logic");
    $display("push in the first pclk cycle after the core reset: cause %0d", cause);
    if (cause == 0)
      push_accepted = 7;
    else if (cause != CAUSE_NOT_READY)
      fail($sformatf("push right after the core reset refused with cause %0d", cause));
    else begin
      wait_core_ready();
      push_descriptor(6);
    end
    for (int d = 7; d < 10; d++)
      push_descriptor(d);

    // in test mode the reset synchronizers pass rst_n straight through, and a pulse between two clk
    // edges must clear the core as a long reset does, here while window 9's block is read out
    while (pulsed < block_count && last_of(pulsed) < window_first[9])
      pulsed++;
    wait_traffic(window_first[10], first_of(pulsed) + 16);
    @(posedge clk);
    #1 test_mode = 1'b1;
    #1 rst_n = 1'b0;
    #1 rst_n = 1'b1;
    $display("reset pulse in test mode at clk cycle %0d", cycle);
    cut_readout(10, "reset pulse");
    beat_limit = beat_count;
    repeat (3) @(posedge pclk);
    #1 test_mode = 1'b0;
    expect_register(STATUS, 32'h0F, 32'h0, "STATUS after the reset pulse");
    wait_core_ready();

    for (int d = 10; d < descriptor_count; d++)
      push_descriptor(d);
    wait_traffic(beat_count, expected_count);
    closing_checks();
  endtask

  task automatic run_reset_apb();
    int cut;
    logic [31:0] data;
    bit error;
    if (descriptor_count < 7) begin
      fail("the APB reset case needs at least seven descriptors");
      return;
    end
    power_on_reset();

    // state that the APB reset must clear
    write_register(IRQ_ENABLE, 32'h10);
    refusal_field(desc_words[0] & ~32'h07C0, desc_words[1], desc_words[2], CAUSE_N_SUB, "n_sub 0 before the APB reset");
    expect_irq(1'b1, "push refused before the APB reset");

    cut = reset_window_cut();
    beat_limit = cut;
    for (int d = 0; d < 6; d++)
      push_descriptor(d);
    wait_traffic(cut, 0);
    fifo_drained();

    // apb reset while the core works through window 5
    @(posedge pclk);
    #1 presetn = 1'b0;
    beat_limit = beat_count;
    $display("APB reset at clk cycle %0d, beat %0d of window 5 (beats %0d to %0d)", cycle, beat_next,
             window_first[5], window_first[6] - 1);
    expect_irq(1'b0, "during the APB reset");
    repeat (4) @(posedge pclk);

    // an access is waiting in the first cycle after the release
    fork
      begin
        @(posedge pclk);
        #1 presetn = 1'b1;
        expected_cause = 0;
        refused_since_clear = 1'b0;
      end
      apb_read(IRQ_ENABLE, data, error);
    join
    $display("read in the first pclk cycle after the APB reset: %0d wait states", access_waits);
    if (access_waits == 0)
      fail("apb_pready high for an access in the first cycle after the APB reset");
    if (error || data[4:0] !== 5'h0)
      fail($sformatf("first read after the APB reset: pslverr %0b, IRQ_ENABLE %08h", error, data));
    expect_register(DESC0, '1, 32'h0, "DESC0 after the APB reset");
    expect_register(DESC1, '1, 32'h0, "DESC1 after the APB reset");
    expect_register(DESC2, '1, 32'h0, "DESC2 after the APB reset");
    expect_register(EVENTS, 32'h1E, 32'h0, "EVENTS after the APB reset");
    expect_register(STATUS, 32'hEF, 32'h0, "STATUS after the APB reset");
    wait_core_ready();

    for (int d = 6; d < descriptor_count; d++)
      push_descriptor(d);
    wait_traffic(beat_count, expected_count);
    closing_checks();
  endtask

  // presetn falls once beat 40 of a window is taken, and the wrong subframe index of beat 60 reaches
  // the event crossing inside the flush, where core events must not be recorded
  task automatic run_flush_event();
    logic [31:0] events;
    int first;
    int fault;
    int fall_cycle;
    int release_cycle;
    power_on_reset();

    for (int round = 0; round < descriptor_count; round++) begin
      first = window_first[round];
      fault = first + FLUSH_FAULT_BEAT;
      if (beats[fault][69:67] == 3'd0)
        fail($sformatf("round %0d: beat %0d carries the right subframe index", round + 1, FLUSH_FAULT_BEAT));
      wait_core_ready();
      beat_limit = window_first[round + 1];
      push_descriptor(round);

      // apb reset across the fault beat
      wait (beat_next > first + FLUSH_FALL_BEAT);
      #1 presetn = 1'b0;
      fall_cycle = cycle;
      repeat (FLUSH_PCLK_WAIT) @(posedge pclk);
      #1 presetn = 1'b1;
      release_cycle = cycle;
      expected_cause = 0;
      refused_since_clear = 1'b0;
      if (beat_next <= fault || beat_cycle[fault] <= fall_cycle || beat_cycle[fault] >= release_cycle)
        fail($sformatf("round %0d: beat %0d not taken between the fall (clk cycle %0d) and the release (%0d)",
                       round + 1, FLUSH_FAULT_BEAT, fall_cycle, release_cycle));

      repeat (FLUSH_PCLK_WAIT) @(posedge pclk);
      read_register(EVENTS, events);
      $display("round %0d: presetn low from clk cycle %0d to %0d, beat %0d taken in %0d, EVENTS reads %08h",
               round + 1, fall_cycle, release_cycle, FLUSH_FAULT_BEAT, beat_cycle[fault], events);
      if (events[2])
        fail($sformatf("round %0d: EVENTS[2] set by the fault beat taken inside the flush", round + 1));

      // the held window runs to its end, and its block done is recorded
      wait_traffic(window_first[round + 1], round + 1 < block_count ? first_of(round + 1) : expected_count);
      repeat (8) @(posedge pclk);
      expect_register(EVENTS, 32'h1F, 32'h1, $sformatf("round %0d, EVENTS after the block", round + 1));
    end
    closing_checks();
  endtask

  // readout of one process against a window that adds onto written groups of the other
  task automatic report_overlap();
    int measured [2] = '{2, 5};
    foreach (measured[i]) begin
      int d = measured[i];
      int first_cycle = beat_cycle[window_first[d]];
      int last_cycle = beat_cycle[window_first[d + 1] - 1];
      int span = last_cycle - first_cycle + 1;
      int expected_span = (1000 * n_re_of(d) + OVERLAP_QPSK_RATE - 1) / OVERLAP_QPSK_RATE;
      int other = 0;
      bit qam16 = desc_words[3 * d][5];
      string name = qam16 ? "16QAM" : "QPSK";
      while (other < block_count && last_of(other) != window_first[d] - 1)
        other++;
      if (other == block_count) begin
        fail($sformatf("window %0d does not follow a final window", d));
        continue;
      end
      $display("%s window %0d: %0d REs from cycle %0d to %0d, %0d cycles, %0d REs per 1000 cycles", name, d, n_re_of(d),
               first_cycle, last_cycle, span, (1000 * n_re_of(d)) / span);
      $display("%s window %0d: readout of block %0d transferred from cycle %0d to %0d", name, d, other,
               block_transfer_first[other], block_transfer_last[other]);
      if (qam16)
        continue;

      // the readout must cover the window but for its first cycles, before the block's first beat
      if (block_transfer_first[other] < 0 || block_transfer_first[other] > first_cycle + 64
          || block_transfer_last[other] < last_cycle)
        fail($sformatf("readout of block %0d (cycles %0d to %0d) does not cover QPSK window %0d (cycles %0d to %0d)",
                       other, block_transfer_first[other], block_transfer_last[other], d, first_cycle, last_cycle));

      // the interface specification's rate for the lane count, with eight cycles for filling the pipeline
      // at the window's start and end
      if (span > expected_span + OVERLAP_FILL_CYCLES)
        fail($sformatf("QPSK window %0d took %0d cycles during the other process's readout, more than %0d + %0d",
                       d, span, expected_span, OVERLAP_FILL_CYCLES));
    end
  endtask

  // reset sweeps, where every window of the case is a block of its own
  function automatic int window_at(input int beat);
    for (int d = 0; d <= descriptor_count; d++) begin
      if (window_first[d] == beat)
        return d;
    end
    return -1;
  endfunction

  task automatic skip_to_window(input int window);
    if (dec_index < first_of(window))
      discarded += first_of(window) - dec_index;
    dec_index = first_of(window);
    block_next = window;
    beat_jump = window_first[window];
    push_accepted = window;
    dec_held = 1'b0;
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      if ((eq_valid && eq_ready) || (dec_valid && dec_ready))
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // push until the flush has ended, with every refusal before then for cause 2
  task automatic push_through_flush(input realtime released, input int final_cause, input string what);
    int cause;
    int refusals = 0;
    forever begin
      push_staged(cause);
      if (cause != CAUSE_NOT_READY)
        break;
      refusals++;
      if ($realtime - released > FLUSH_PCLK_CYCLES * PCLK_PERIOD_NS) begin
        fail($sformatf("%s: push refused with cause 2 at %0.1f ns after the release", what, $realtime - released));
        break;
      end
    end
    if (cause != final_cause)
      fail($sformatf("%s: push after the flush gave cause %0d, expected %0d", what, cause, final_cause));
    $display("%s: %0d pushes refused with cause 2, then cause %0d at %0.1f ns after the release", what, refusals, cause,
             $realtime - released);
  endtask

  // presetn alone, falling across one clk period around the pop that ends the held window
  task automatic apb_reset_near_pop(input int phase, inout int next);
    realtime period = 2.0 * clk_half_ns;
    realtime offset = period * (phase - SWEEP_STEPS / 2) / SWEEP_STEPS + 0.2;
    realtime released;
    string what = $sformatf("APB reset %0d", phase);
    int held = next;
    int fall_cycle;
    int ran;

    // one window held and three queued, then the beats
    beat_limit = window_first[next];
    for (int d = next; d < next + 4; d++)
      push_descriptor(d);
    next += 4;
    beat_limit = window_first[next];

    wait (beat_next == window_first[held + 1] - 1);
    #(period + offset);
    presetn = 1'b0;
    fall_cycle = cycle;
    #(50.0 + 3.0 * phase);
    presetn = 1'b1;
    released = $realtime;
    expected_cause = 0;
    refused_since_clear = 1'b0;

    // the staging registers are zero again, so the push after the flush is refused for n_sub
    push_through_flush(released, CAUSE_N_SUB, what);
    wait_core_ready();

    // the held window, and at most one taken in the two cycles after the fall, run to the end
    wait_quiet(200);
    ran = window_at(beat_next);
    if (ran < 0) begin
      fail($sformatf("%s: the core stopped inside a window, at beat %0d", what, beat_next));
      return;
    end
    if (ran <= held)
      fail($sformatf("%s: window %0d, held at the fall, did not run to its end", what, held));
    // date the take by the held window's last beat, since the next first beat can wait behind the LLR buffer
    if (ran > held + 1 && beat_cycle[window_first[ran - 1] - 1] > fall_cycle + 1)
      fail($sformatf("%s: window %0d taken in clk cycle %0d, after the fall in cycle %0d emptied the FIFO", what,
                     ran - 1, beat_cycle[window_first[ran - 1] - 1], fall_cycle));
    if (ran > next)
      fail($sformatf("%s: %0d windows ran, only %0d were pushed", what, ran, next));
    if (dec_index != first_of(ran))
      fail($sformatf("%s: decoder stopped at beat %0d, expected %0d after window %0d", what, dec_index, first_of(ran),
                     ran - 1));
    $display("%s: falls %0.2f ns from the pop edge, windows %0d to %0d ran, %0d discarded", what, offset, held, ran - 1,
             next - ran);
    skip_to_window(next);
  endtask

  // rst_n alone, falling across one pclk period around the edge that completes a push
  task automatic core_reset_near_push(input int phase, inout int next);
    realtime offset = PCLK_PERIOD_NS * phase / SWEEP_STEPS + 0.3;
    realtime released;
    string what = $sformatf("core reset %0d", phase);
    int cause;

    // one window held and two queued, then the beats
    beat_limit = window_first[next];
    for (int d = next; d < next + 3; d++)
      push_descriptor(d);
    next += 3;
    beat_limit = window_first[next];

    // penable rises 1 ns after the edge before the completing one
    stage_descriptor(next);
    fork
      push_staged(cause);
      begin
        @(posedge apb_penable);
        #(PCLK_PERIOD_NS / 2.0 - 1.0 + offset);
        rst_n = 1'b0;
        skip_to_window(next + 1);
        expect_quiet = 1'b1;
      end
    join
    if (cause != 0 && cause != CAUSE_NOT_READY)
      fail($sformatf("%s: push at the fall gave cause %0d", what, cause));
    next++;

    // during the reset
    stage_descriptor(next);
    expect_refusal(CAUSE_NOT_READY, {what, ", push while rst_n is low"});
    expect_register(STATUS, 32'h1F, 32'h0, {what, ", STATUS while rst_n is low"});

    // released, then push until the flush has ended
    @(negedge clk);
    #(0.7 * phase);
    rst_n = 1'b1;
    released = $realtime;
    beat_limit = window_first[next + 1];
    push_through_flush(released, 0, what);
    push_accepted = next + 1;
    next++;
    wait_traffic(window_first[next], first_of(next));
  endtask

  task automatic run_reset_crossing();
    int next = 0;
    if (block_count != descriptor_count) begin
      fail("the reset crossing case needs one block per window");
      return;
    end
    power_on_reset();

    for (int phase = 0; phase < SWEEP_STEPS; phase++)
      apb_reset_near_pop(phase, next);
    for (int phase = 0; phase < SWEEP_STEPS; phase++)
      core_reset_near_push(phase, next);

    // closing traffic, and the rest of the case is left out
    beat_limit = window_first[next];
    for (int d = next; d < next + 4; d++)
      push_descriptor(d);
    next += 4;
    beat_limit = window_first[next];
    wait_traffic(window_first[next], first_of(next));
    $display("%0d of the case's %0d windows used", next, descriptor_count);
    beat_count = window_first[next];
    expected_count = first_of(next);
    block_count = next;
    closing_checks();
  endtask

endmodule
