// Tile manager and load scheduler.
// Each lane numbers its tiles from tile 0 of the issue pass, which sits in
// buffer parity, and counts the tiles started but not yet released (held).
// The load side walks the job's passes and offers the next tile (ld_want)
// while it exists and a buffer is free; a complete tile is released once the
// issue stage needs no row below the next one, or at once after the job's
// issue has ended.
//
// No sum waits for the late load handshake. The last beat of a tile sets
// the top bit of beat, which reads as every row of tile_rel written, and
// tile_rel steps on in the next cycle. A started tile is counted in
// load_index a cycle later too. This is safe because a lane takes no beat in
// the cycle after it took one.
module lvx_tiles
  import lvx_pkg::*;
#(
  localparam int TILE_NUM_BITS = 33 - TILE_BITS,
  localparam int BEAT_BITS = TILE_BITS - 4,
  localparam int MARK_BITS = TILE_NUM_BITS + BEAT_BITS + 1,
  localparam int COUNT_BITS = 32 - TILE_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Load bus
  input  logic                       ld_tvalid,
  input  logic [1:0]                 ld_tdest,
  input  logic                       ld_tlast,
  output logic                       ld_tready,
  output logic [3:0]                 ld_want,
  output logic [3:0]                 ld_sel,
  output logic [3:0]                 ld_wbuf,
  output logic [19:0]                ld_wbeat,

  // Job
  input  logic                       job_start,
  input  logic [15:0]                job_parents,
  input  logic [2:0]                 job_passes,
  input  logic [63:0]                job_modes,
  input  logic [95:0]                rows_known,
  input  logic [2:0]                 rows_final,
  input  logic [1:0]                 form_pass,
  input  logic [1:0]                 issue_pass,
  input  logic                       pass_advance,
  input  logic                       release_all,

  // Issue stage
  input  logic [11:0]                need_ahead,
  output logic [4*MARK_BITS-1:0]     mark,
  output logic [3:0]                 lane_parity,
  output logic                       tiles_idle
);

  logic [3:0]                      ready;
  logic [3:0]                      accept;
  logic [BEAT_BITS:0]              beat [4];
  logic [3:0]                      counted;
  logic signed [TILE_NUM_BITS-1:0] tile_rel [4];
  logic [1:0]                      held [4];
  logic [3:0]                      parity;
  logic [1:0]                      load_pass [4];
  logic [COUNT_BITS-1:0]           load_index [4];
  logic [3:0]                      load_end;
  logic [3:0]                      want;
  logic [3:0]                      idle;
  logic [COUNT_BITS-1:0]           list_tiles [3];
  logic [2:0]                      list_final;
  logic [COUNT_BITS-1:0]           parent_tiles;

  // Tile counts
  // The counts of the lists are registered with their final flags, so a
  // count is at most a cycle old and never ahead of its flag. They clear at
  // job_start, while rows_known still holds the last job's rows. A final
  // count is held, because rows_known starts again from 0 in a replayed
  // pass.
  function automatic logic [COUNT_BITS-1:0] tile_count(input logic [31:0] rows);
    tile_count = COUNT_BITS'(rows[30:TILE_BITS]) + COUNT_BITS'(|rows[TILE_BITS-1:0]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      list_tiles <= '{default: '0};
      list_final <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (!list_final[i]) begin
          list_tiles[i] <= tile_count(rows_known[32*i +: 32]);
        end
      end
      list_final <= rows_final;
    end
  end

  assign parent_tiles = tile_count(32'(job_parents));

  function automatic logic [COUNT_BITS-1:0] column_tiles(input logic [3:0] mode,
                                                         input logic [COUNT_BITS-1:0] parents,
                                                         input logic [COUNT_BITS-1:0] lists [3]);
    case (mode)
      MODE_PARENT: column_tiles = parents;
      MODE_CHILD0: column_tiles = lists[0];
      MODE_CHILD1: column_tiles = lists[1];
      MODE_CHILD2: column_tiles = lists[2];
      default: column_tiles = '0;
    endcase
  endfunction

  // Load handshake
  // ld_tready is a 4:1 mux of flops, because ld_tdest arrives late. The mux
  // reads its own copy of the ready flops, which can be placed beside the
  // load pins, while the lanes' copy is placed near the partitions it
  // serves. Both copies and ld_want are gated with the reset register, which
  // clears with the pin, so no beat is taken from the fall of rst_n on.
  logic [3:0] ready_port;

  assign ld_tready = ready_port[ld_tdest] && rst_n;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accept[k] = ld_tvalid && ld_tdest == 2'(k) && ready[k] && rst_n;
    end
  end

  assign ld_sel = accept;
  assign ld_want = want & {4{rst_n}};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [3:0]                      load_mode;
    logic [COUNT_BITS:0]             load_counted;
    logic                            exists_now;
    logic                            exists_after_start;
    logic                            load_exhausted;
    logic                            load_advance;
    logic                            last_pass;
    logic [TILE_NUM_BITS-1:0]        issue_tiles;
    logic                            open;
    logic                            full;
    logic                            start;
    logic                            finish;
    logic [1:0]                      complete;
    logic signed [2:0]               below;
    logic signed [2:0]               ahead;
    logic                            release_tile;
    logic [1:0]                      held_kept;
    logic                            want_idle;
    logic                            want_next;
    logic signed [TILE_NUM_BITS-1:0] tile_kept;
    logic signed [TILE_NUM_BITS-1:0] tile_rebased;
    logic [COUNT_BITS-1:0]           index_step;
    logic [BEAT_BITS-1:0]            beat_step;

    // Load side
    // Each of the four tile counts is compared with the tiles started, and
    // the load pass's mode then selects the results, so that the mode
    // selection runs beside the compares. Any other mode has no tiles.
    logic [3:0] more_now;
    logic [3:0] more_after_start;
    logic [3:0] same_now;

    assign load_mode = job_modes[16*load_pass[k] + 4*k +: 4];
    assign load_counted = {1'b0, load_index[k]} + (COUNT_BITS+1)'(counted[k]);

    always_comb begin
      logic [COUNT_BITS-1:0] counts [4];

      counts[0] = parent_tiles;
      for (int i = 0; i < 3; i++) begin
        counts[i + 1] = list_tiles[i];
      end
      for (int i = 0; i < 4; i++) begin
        more_now[i] = {1'b0, counts[i]} > load_counted;
        more_after_start[i] = {1'b0, counts[i]} > {1'b0, load_index[k]} + (COUNT_BITS+1)'(1);
        same_now[i] = {1'b0, counts[i]} == load_counted;
      end
      case (load_mode)
        MODE_PARENT: begin
          exists_now = more_now[0];
          exists_after_start = more_after_start[0];
          load_exhausted = same_now[0];
        end
        MODE_CHILD0: begin
          exists_now = more_now[1];
          exists_after_start = more_after_start[1];
          load_exhausted = list_final[0] && same_now[1];
        end
        MODE_CHILD1: begin
          exists_now = more_now[2];
          exists_after_start = more_after_start[2];
          load_exhausted = list_final[1] && same_now[2];
        end
        MODE_CHILD2: begin
          exists_now = more_now[3];
          exists_after_start = more_after_start[3];
          load_exhausted = list_final[2] && same_now[3];
        end
        default: begin
          exists_now = 1'b0;
          exists_after_start = 1'b0;
          load_exhausted = load_counted == '0;
        end
      endcase
    end
    assign load_advance = !load_end[k] && load_exhausted;
    assign last_pass = 3'(load_pass[k]) == job_passes - 3'd1;

    // Write side
    assign open = beat[k][BEAT_BITS-1:0] != '0;
    assign full = beat[k][BEAT_BITS];
    assign start = accept[k] && !open;
    assign finish = accept[k] && ld_tlast;

    // Release
    // The complete held tiles end just below tile_rel + full, and the lowest
    // of them is free once it lies below the tile the issue stage needs, that
    // is when tile_rel - need is below complete - full. The issue stage
    // sends tile_rel - need, clamped to -4 to 3.
    assign complete = held[k] - 2'(open);
    assign below = $signed({1'b0, complete}) - $signed({2'b00, full});
    assign ahead = $signed(need_ahead[3*k +: 3]);
    assign release_tile = complete != 2'd0 && (release_all || ahead < below);
    assign held_kept = held[k] - 2'(release_tile);

    // Next tile offered
    assign want_idle = !load_end[k] && !load_advance && !job_start && exists_now && held_kept < 2'd2;
    assign want_next = start ? !load_end[k] && exists_after_start && held_kept < 2'd1 : want_idle;

    // Issue pass
    assign issue_tiles = TILE_NUM_BITS'(column_tiles(job_modes[16*issue_pass + 4*k +: 4], parent_tiles, list_tiles));
    assign tile_kept = tile_rel[k] + TILE_NUM_BITS'(full);
    // The rebased number is formed against each of the four counts and then
    // selected by the issue pass's mode, so that the mode selection runs
    // beside the subtraction instead of ahead of it. Any other mode counts 0
    // tiles, which keeps tile_kept.
    always_comb begin
      logic signed [TILE_NUM_BITS-1:0] by_parents;
      logic signed [TILE_NUM_BITS-1:0] by_list [3];

      by_parents = tile_kept - TILE_NUM_BITS'(parent_tiles);
      for (int i = 0; i < 3; i++) begin
        by_list[i] = tile_kept - TILE_NUM_BITS'(list_tiles[i]);
      end
      case (job_modes[16*issue_pass + 4*k +: 4])
        MODE_PARENT: tile_rebased = by_parents;
        MODE_CHILD0: tile_rebased = by_list[0];
        MODE_CHILD1: tile_rebased = by_list[1];
        MODE_CHILD2: tile_rebased = by_list[2];
        default: tile_rebased = tile_kept;
      endcase
    end
    assign index_step = load_index[k] + COUNT_BITS'(1);
    assign beat_step = beat[k][BEAT_BITS-1:0] + BEAT_BITS'(1);
    assign lane_parity[k] = parity[k] ^ (form_pass != issue_pass && issue_tiles[0]);
    assign mark[MARK_BITS*k +: MARK_BITS] = {tile_rel[k], beat[k]};
    assign idle[k] = load_end[k] && held[k] == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[k] <= 1'b0;
        ready_port[k] <= 1'b0;
        want[k] <= 1'b0;
        beat[k] <= '0;
        counted[k] <= 1'b0;
        ld_wbuf[k] <= 1'b0;
        held[k] <= '0;
      end else begin
        ready[k] <= !accept[k] && (open || want_idle);
        ready_port[k] <= !accept[k] && (open || want_idle);
        want[k] <= want_next;
        if (accept[k]) begin
          beat[k] <= finish ? {1'b1, BEAT_BITS'(0)} : {1'b0, beat_step};
        end else if (full) begin
          beat[k] <= '0;
        end
        counted[k] <= start;
        ld_wbuf[k] <= ld_wbuf[k] ^ finish;
        held[k] <= held_kept + 2'(start);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        tile_rel[k] <= '0;
      end else begin
        tile_rel[k] <= pass_advance ? tile_rebased : tile_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity[k] <= 1'b0;
      end else if (job_start) begin
        parity[k] <= ld_wbuf[k];
      end else if (pass_advance) begin
        parity[k] <= parity[k] ^ issue_tiles[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_end[k] <= 1'b1;
        load_pass[k] <= '0;
        load_index[k] <= '0;
      end else if (job_start) begin
        load_end[k] <= 1'b0;
        load_pass[k] <= '0;
        load_index[k] <= '0;
      end else if (load_advance) begin
        load_end[k] <= last_pass;
        load_pass[k] <= last_pass ? load_pass[k] : load_pass[k] + 2'd1;
        load_index[k] <= '0;
      end else if (counted[k]) begin
        load_index[k] <= index_step;
      end
    end

    assign ld_wbeat[5*k +: 5] = 5'(beat[k][BEAT_BITS-1:0]);
  end

  assign tiles_idle = &idle;

endmodule
