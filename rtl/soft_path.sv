module soft_path
  import nakhodka_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_valid,
  input  window_t     win,
  output logic        win_ready,

  input  logic        llr_valid,
  input  logic [3:0]  llr_count,
  input  logic [63:0] llr_data,
  output logic [3:0]  llr_taken,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [47:0] dec_data,
  output logic        dec_last,

  output logic        event_block_done
);

  localparam int GROUP_BITS = (LANES == 8) ? 9 : 10;

  // llr buffer
  logic [7:0]         buffer_count;
  logic [3:0]         buffer_take;
  logic [3*LANES-1:0] buffer_offset;
  logic [8*LANES-1:0] buffer_data;

  llr_buffer #(
    .LANES(LANES)
  ) u_llr_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (llr_valid),
    .in_count   (llr_count),
    .in_data    (llr_data),
    .count      (buffer_count),
    .take       (buffer_take),
    .read_offset(buffer_offset),
    .read_data  (buffer_data)
  );

  assign llr_taken = buffer_take;

  // written flags
  logic                    flag_set;
  logic                    flag_harq;
  logic [GROUP_BITS-1:0]   flag_group;
  logic                    flag_restart;
  logic                    lookup_harq;
  logic [GROUP_BITS-1:0]   lookup_group;
  logic                    lookup_value;
  logic                    readout_flag_harq;
  logic [4*GROUP_BITS-1:0] readout_flag_group;
  logic [3:0]              readout_flag_value;

  written_flags #(
    .LANES(LANES)
  ) u_written_flags (
    .clk          (clk),
    .rst_n        (rst_n),
    .set_valid    (flag_set),
    .set_harq     (flag_harq),
    .set_group    (flag_group),
    .set_restart  (flag_restart),
    .lookup_harq  (lookup_harq),
    .lookup_group (lookup_group),
    .lookup_value (lookup_value),
    .readout_harq (readout_flag_harq),
    .readout_group(readout_flag_group),
    .readout_value(readout_flag_value)
  );

  // de-rate-matcher
  logic [7:0]  lane_read_enable;
  logic [9:0]  lane_read_address;
  logic [63:0] read_data;
  logic [7:0]  readout_request;
  logic        readout_grant;
  logic [7:0]  write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        block_valid;
  logic        block_harq;
  logic [10:0] block_k;
  logic        release_valid;
  logic        release_harq;

  derate_matcher #(
    .LANES(LANES)
  ) u_derate_matcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .win_valid      (win_valid),
    .win            (win),
    .win_ready      (win_ready),
    .buffer_count   (buffer_count),
    .buffer_take    (buffer_take),
    .buffer_offset  (buffer_offset),
    .buffer_data    (buffer_data),
    .flag_set       (flag_set),
    .flag_harq      (flag_harq),
    .flag_group     (flag_group),
    .flag_restart   (flag_restart),
    .lookup_harq    (lookup_harq),
    .lookup_group   (lookup_group),
    .lookup_value   (lookup_value),
    .read_enable    (lane_read_enable),
    .read_address   (lane_read_address),
    .read_data      (read_data),
    .readout_request(readout_request),
    .readout_grant  (readout_grant),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .block_valid    (block_valid),
    .block_harq     (block_harq),
    .block_k        (block_k),
    .release_valid  (release_valid),
    .release_harq   (release_harq)
  );

  // soft buffer
  logic [7:0]  readout_enable;
  logic [79:0] readout_address;

  soft_buffer u_soft_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .readout_enable   (readout_enable),
    .readout_address  (readout_address),
    .lane_read_enable (lane_read_enable),
    .lane_read_address(lane_read_address),
    .read_data        (read_data)
  );

  // readout
  readout #(
    .LANES(LANES)
  ) u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .block_valid     (block_valid),
    .block_harq      (block_harq),
    .block_k         (block_k),
    .release_valid   (release_valid),
    .release_harq    (release_harq),
    .flag_harq       (readout_flag_harq),
    .flag_group      (readout_flag_group),
    .flag_value      (readout_flag_value),
    .read_enable     (readout_enable),
    .read_address    (readout_address),
    .read_data       (read_data),
    .request_banks   (readout_request),
    .grant           (readout_grant),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .event_block_done(event_block_done)
  );

endmodule
