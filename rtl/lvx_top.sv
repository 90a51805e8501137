// Loei-LVX top level: front end, issue path, tile manager and four lanes.
// The load bus goes from the pins to every lane without a register, and the
// lanes return their rows straight to the row pins.
module lvx_top
  import lvx_pkg::*;
(
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  input  logic          scan_en,
  input  logic [59:0]   scan_in,
  output logic [59:0]   scan_out,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          off_valid,
  output logic          off_ready,
  input  logic [255:0]  off_data,
  input  logic [1:0]    off_list,
  input  logic          off_last,

  input  logic          ld_tvalid,
  output logic          ld_tready,
  input  logic [1023:0] ld_tdata,
  input  logic [15:0]   ld_tuser,
  input  logic [1:0]    ld_tdest,
  input  logic          ld_tlast,
  output logic [3:0]    ld_want,

  output logic          row_valid,
  output logic [7:0]    row_mask,
  output logic [2047:0] row_data,
  output logic [31:0]   row_null,
  output logic          row_last,
  output logic [1:0]    row_pass,
  input  logic          row_stop
);

  localparam int TILE_NUM_BITS = 33 - TILE_BITS;
  localparam int BEAT_BITS = TILE_BITS - 4;
  localparam int MARK_BITS = TILE_NUM_BITS + BEAT_BITS + 1;

  // Reset
  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       row_stop_q;

  lvx_core_reset u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n)
  );

  always_ff @(posedge clk) begin
    row_stop_q <= row_stop;
  end

  // Front end
  logic          job_start;
  logic [15:0]   job_parents;
  logic [1:0]    job_lists;
  logic [2:0]    job_passes;
  logic [63:0]   job_modes;
  logic          job_done;
  logic          job_overflow;
  logic [15:0]   beat_count;
  logic [3:0]    push_valid;
  logic [63:0]   push_parent;
  logic [19:0]   push_count;
  logic [3:0]    push_long;
  logic [30:0]   push_full;
  logic [1:0]    long_free;
  logic          long_release;
  logic [30:0]   long_head_count;
  logic [35:0]   push_code;
  logic [383:0]  push_start;
  logic [59:0]   push_length;
  logic [95:0]   tail_start;
  logic [95:0]   tail_lower;
  logic [95:0]   tail_base;
  logic          parents_done;
  logic [3:0]    queue_space;
  logic          pass_begin;
  logic          drain;
  logic [2:0]    rows_final;
  logic [1:0]    form_pass;
  logic          pass_replay;
  logic          overflow;

  lvx_front u_front (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (core_rst_n),
    .core_arst_n (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .off_valid   (off_valid),
    .off_ready   (off_ready),
    .off_data    (off_data),
    .off_list    (off_list),
    .off_last    (off_last),
    .job_start   (job_start),
    .job_parents (job_parents),
    .job_lists   (job_lists),
    .job_passes  (job_passes),
    .job_modes   (job_modes),
    .job_done    (job_done),
    .job_overflow(job_overflow),
    .beat_count  (beat_count),
    .push_valid  (push_valid),
    .push_parent (push_parent),
    .push_count  (push_count),
    .push_long   (push_long),
    .push_full   (push_full),
    .push_code   (push_code),
    .push_start  (push_start),
    .push_length (push_length),
    .tail_start  (tail_start),
    .tail_lower  (tail_lower),
    .tail_base   (tail_base),
    .parents_done(parents_done),
    .queue_space (queue_space),
    .long_free   (long_free),
    .pass_begin  (pass_begin),
    .drain       (drain),
    .rows_final  (rows_final)
  );

  // Queue, assigner and replay (I0)
  logic [3:0]            space_next;
  logic [9:0][15:0]      q_parent;
  logic [9:0][4:0]       q_count;
  logic [9:0][2:0][30:0] q_start;
  logic [9:0][2:0][4:0]  q_length;
  logic [9:0]            q_wide;
  logic                  record_valid;
  logic                  record_last;
  logic [7:0]            record_slots;
  logic [7:0]            record_change;
  logic [3:0]            record_jump;
  logic                  record_restart;
  logic [9:0]            record_count;
  logic                  record_take;
  logic [127:0]          record_data;
  logic                  i0_free;
  logic                  i0_retire;
  logic                  i0_valid;
  logic                  i0_fresh;
  logic [1:0]            i0_pass;
  logic [3:0][3:0]       i0_source;
  logic [3:0]            i0_position;
  logic                  i0_last;
  logic [7:0]            i0_slot_valid;
  logic [7:0][3:0]       i0_entry;
  logic [7:1]            i0_change;
  logic [2:0][30:0]      i0_head_row;
  logic [2:0][7:0]       i0_live;
  logic                  i0_far;

  assign pass_replay = form_pass != 2'd0;

  lvx_queue u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .flush      (job_start || pass_begin),
    .job_modes  (job_modes),
    .pass_number(form_pass),
    .push_valid (push_valid),
    .push_parent(push_parent),
    .push_count (push_count),
    .push_long  (push_long),
    .push_full  (push_full),
    .push_start (push_start),
    .push_length(push_length),
    .queue_space(queue_space),
    .long_free  (long_free),
    .long_release(long_release),
    .long_head_count(long_head_count),
    .space_next (space_next),
    .q_parent   (q_parent),
    .q_count    (q_count),
    .q_start    (q_start),
    .q_length   (q_length),
    .q_wide     (q_wide)
  );

  lvx_assigner u_assigner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .pass_begin    (pass_begin),
    .job_passes    (job_passes),
    .job_lists     (job_lists),
    .job_modes     (job_modes),
    .pass_number   (form_pass),
    .pass_replay   (pass_replay),
    .parents_done  (parents_done),
    .overflow      (overflow),
    .push_valid    (push_valid),
    .push_code     (push_code),
    .tail_start    (tail_start),
    .tail_lower    (tail_lower),
    .tail_base     (tail_base),
    .q_count       (q_count),
    .long_head_count(long_head_count),
    .long_release  (long_release),
    .q_start       (q_start),
    .q_length      (q_length),
    .q_wide        (q_wide),
    .space_next    (space_next),
    .record_valid  (record_valid),
    .record_last   (record_last),
    .record_slots  (record_slots),
    .record_change (record_change),
    .record_jump   (record_jump),
    .record_restart(record_restart),
    .record_count  (record_count),
    .record_take   (record_take),
    .i0_free       (i0_free),
    .i0_retire     (i0_retire),
    .i0_valid      (i0_valid),
    .i0_fresh      (i0_fresh),
    .i0_pass       (i0_pass),
    .i0_source     (i0_source),
    .i0_position   (i0_position),
    .i0_last       (i0_last),
    .i0_slot_valid (i0_slot_valid),
    .i0_entry      (i0_entry),
    .i0_change     (i0_change),
    .i0_head_row   (i0_head_row),
    .i0_live       (i0_live),
    .i0_far        (i0_far)
  );

  lvx_replay u_replay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .job_start     (job_start),
    .pass_begin    (pass_begin),
    .job_passes    (job_passes),
    .pass_replay   (pass_replay),
    .i0_fresh      (i0_fresh),
    .record_data   (record_data),
    .record_count  (record_count),
    .record_valid  (record_valid),
    .record_last   (record_last),
    .record_slots  (record_slots),
    .record_change (record_change),
    .record_jump   (record_jump),
    .record_restart(record_restart),
    .record_take   (record_take)
  );

  // Expansion (I1a)
  logic [3:0]   lane_parity;
  logic         i1_ready;
  logic         x_valid;
  logic [1:0]   x_pass;
  logic         x_last;
  logic [7:0]   x_mask;
  logic [7:0]   x_mode;
  logic [319:0] x_index;
  logic [31:0]  x_null;
  logic [63:0]  x_step;
  logic [127:0] x_tile0;
  logic [30:0]  x_base;
  logic [111:0] x_clash;
  logic         x_fill;
  logic [3:0]   x_same;
  logic [3:0]   x_next;

  lvx_expand u_expand (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_parity  (lane_parity),
    .i0_valid     (i0_valid),
    .i0_pass      (i0_pass),
    .i0_source    (i0_source),
    .i0_position  (i0_position),
    .i0_last      (i0_last),
    .i0_slot_valid(i0_slot_valid),
    .i0_entry     (i0_entry),
    .i0_change    (i0_change),
    .i0_head_row  (i0_head_row),
    .i0_live      (i0_live),
    .i0_far       (i0_far),
    .i0_free      (i0_free),
    .i0_retire    (i0_retire),
    .q_parent     (q_parent),
    .q_start      (q_start),
    .record_data  (record_data),
    .i1_ready     (i1_ready),
    .x_valid      (x_valid),
    .x_pass       (x_pass),
    .x_last       (x_last),
    .x_mask       (x_mask),
    .x_mode       (x_mode),
    .x_index      (x_index),
    .x_null       (x_null),
    .x_step       (x_step),
    .x_tile0      (x_tile0),
    .x_base       (x_base),
    .x_clash      (x_clash),
    .x_fill       (x_fill),
    .x_same       (x_same),
    .x_next       (x_next)
  );

  // Issue (I1b)
  logic [4*MARK_BITS-1:0]     mark;
  logic [11:0]                need_ahead;
  logic                       pass_end;
  logic [7:0]                 slot_mode;
  logic [31:0]                slot_null;
  logic [319:0]               slot_index;
  logic [30:0]                slot_base;
  logic                       piece_valid;
  logic [7:0]                 piece_mask;
  logic                       piece_last;
  logic [1:0]                 piece_pass;

  lvx_issue u_issue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .x_valid    (x_valid),
    .x_pass     (x_pass),
    .x_last     (x_last),
    .x_mask     (x_mask),
    .x_mode     (x_mode),
    .x_index    (x_index),
    .x_null     (x_null),
    .x_step     (x_step),
    .x_tile0    (x_tile0),
    .x_base     (x_base),
    .x_clash    (x_clash),
    .x_fill     (x_fill),
    .x_same     (x_same),
    .x_next     (x_next),
    .row_stop_q (row_stop_q),
    .mark       (mark),
    .need_ahead (need_ahead),
    .i1_ready   (i1_ready),
    .pass_end   (pass_end),
    .slot_mode  (slot_mode),
    .slot_null  (slot_null),
    .slot_index (slot_index),
    .slot_base  (slot_base),
    .piece_valid(piece_valid),
    .piece_mask (piece_mask),
    .piece_last (piece_last),
    .piece_pass (piece_pass)
  );

  // Tiles and loads
  logic [1:0]           issue_pass;
  logic                 pass_advance;
  logic                 release_all;
  logic                 tiles_idle;
  logic [3:0]           ld_sel;
  logic [3:0]           ld_wbuf;
  logic [19:0]          ld_wbeat;

  lvx_tiles u_tiles (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ld_tvalid   (ld_tvalid),
    .ld_tdest    (ld_tdest),
    .ld_tlast    (ld_tlast),
    .ld_tready   (ld_tready),
    .ld_want     (ld_want),
    .ld_sel      (ld_sel),
    .ld_wbuf     (ld_wbuf),
    .ld_wbeat    (ld_wbeat),
    .job_start   (job_start),
    .job_parents (job_parents),
    .job_passes  (job_passes),
    .job_modes   (job_modes),
    .rows_known  (tail_start),
    .rows_final  (rows_final),
    .form_pass   (form_pass),
    .issue_pass  (issue_pass),
    .pass_advance(pass_advance),
    .release_all (release_all),
    .need_ahead  (need_ahead),
    .mark        (mark),
    .lane_parity (lane_parity),
    .tiles_idle  (tiles_idle)
  );

  // Job and passes
  lvx_jobctl u_jobctl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .job_start   (job_start),
    .job_passes  (job_passes),
    .job_done    (job_done),
    .job_overflow(job_overflow),
    .beat_count  (beat_count),
    .pass_begin  (pass_begin),
    .drain       (drain),
    .i0_retire   (i0_retire),
    .i0_last     (i0_last),
    .overflow    (overflow),
    .pass_end    (pass_end),
    .tiles_idle  (tiles_idle),
    .form_pass   (form_pass),
    .issue_pass  (issue_pass),
    .pass_advance(pass_advance),
    .release_all (release_all)
  );

  // Row control
  lvx_rowctl u_rowctl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .piece_valid(piece_valid),
    .piece_mask (piece_mask),
    .piece_last (piece_last),
    .piece_pass (piece_pass),
    .row_valid  (row_valid),
    .row_mask   (row_mask),
    .row_last   (row_last),
    .row_pass   (row_pass)
  );

  // Lanes
  assign scan_out[11:0] = '0;

  lvx_gather u_gather0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .ld_sel    (ld_sel[0]),
    .ld_wbuf   (ld_wbuf[0]),
    .ld_wbeat  (ld_wbeat[4:0]),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .slot_mode (slot_mode[1:0]),
    .slot_null (slot_null[7:0]),
    .slot_index(slot_index[79:0]),
    .slot_base ({1'b0, slot_base}),
    .row_data  (row_data[511:0]),
    .row_null  (row_null[7:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:12]),
    .scan_out  (scan_out[23:12])
  );

  lvx_gather u_gather1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .ld_sel    (ld_sel[1]),
    .ld_wbuf   (ld_wbuf[1]),
    .ld_wbeat  (ld_wbeat[9:5]),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .slot_mode (slot_mode[3:2]),
    .slot_null (slot_null[15:8]),
    .slot_index(slot_index[159:80]),
    .slot_base ({1'b0, slot_base}),
    .row_data  (row_data[1023:512]),
    .row_null  (row_null[15:8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:24]),
    .scan_out  (scan_out[35:24])
  );

  lvx_gather u_gather2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .ld_sel    (ld_sel[2]),
    .ld_wbuf   (ld_wbuf[2]),
    .ld_wbeat  (ld_wbeat[14:10]),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .slot_mode (slot_mode[5:4]),
    .slot_null (slot_null[23:16]),
    .slot_index(slot_index[239:160]),
    .slot_base ({1'b0, slot_base}),
    .row_data  (row_data[1535:1024]),
    .row_null  (row_null[23:16]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:36]),
    .scan_out  (scan_out[47:36])
  );

  lvx_gather u_gather3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .ld_sel    (ld_sel[3]),
    .ld_wbuf   (ld_wbuf[3]),
    .ld_wbeat  (ld_wbeat[19:15]),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .slot_mode (slot_mode[7:6]),
    .slot_null (slot_null[31:24]),
    .slot_index(slot_index[319:240]),
    .slot_base ({1'b0, slot_base}),
    .row_data  (row_data[2047:1536]),
    .row_null  (row_null[31:24]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[59:48]),
    .scan_out  (scan_out[59:48])
  );

endmodule
