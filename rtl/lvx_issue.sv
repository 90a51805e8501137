// Issue stage (I1b) and the slot bus register.
// The beat stays in the I1a register while we send it in pieces, and issued
// keeps the slots already sent. A piece ends before the first remaining slot
// that needs a bank at another row than an earlier slot of the piece, and it
// leaves only when all its gather rows are written and row_stop_q is low.
// Expansion has already cut the beat before any slot two or more tiles past
// its lane's first, so every row lies in tile x_tile0 or the next. It also
// cuts at a conflict ahead of a far slot, so a piece that is split here has
// no far slot behind it, and the rest of the split keeps its tiles.
module lvx_issue
  import lvx_pkg::*;
#(
  localparam int TILE_NUM_BITS = 33 - TILE_BITS,
  localparam int BEAT_BITS = TILE_BITS - 4,
  localparam int MARK_BITS = TILE_NUM_BITS + BEAT_BITS + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // I1a register
  input  logic                          x_valid,
  input  logic [1:0]                    x_pass,
  input  logic                          x_last,
  input  logic [7:0]                    x_mask,
  input  logic [7:0]                    x_mode,
  input  logic [319:0]                  x_index,
  input  logic [31:0]                   x_null,
  input  logic [63:0]                   x_step,
  input  logic [127:0]                  x_tile0,
  input  logic [30:0]                   x_base,
  input  logic [111:0]                  x_clash,
  input  logic                          x_fill,
  input  logic [3:0]                    x_same,
  input  logic [3:0]                    x_next,
  input  logic                          row_stop_q,

  // Tile manager
  input  logic [4*MARK_BITS-1:0]        mark,
  output logic [11:0]                   need_ahead,

  output logic                          i1_ready,
  output logic                          pass_end,

  // Slot bus register
  output logic [7:0]                    slot_mode,
  output logic [31:0]                   slot_null,
  output logic [319:0]                  slot_index,
  output logic [30:0]                   slot_base,
  output logic                          piece_valid,
  output logic [7:0]                    piece_mask,
  output logic                          piece_last,
  output logic [1:0]                    piece_pass
);

  logic [7:0]                      issued;
  logic [7:0]                      remaining;
  logic [7:0]                      split;
  logic [7:0]                      cut;
  logic [7:0]                      piece;
  logic                            final_piece;
  logic                            fire;
  logic [3:0]                      gather;
  logic [7:0]                      row_of [4];
  logic [7:0]                      written [4];
  logic [3:0]                      piece_written;
  logic [3:0]                      rest_written;
  logic signed [TILE_NUM_BITS-1:0] base_tile [4];
  logic signed [TILE_NUM_BITS-1:0] next_tile [4];
  logic signed [TILE_NUM_BITS-1:0] mark_tile [4];
  logic [3:0]                      full;
  logic [3:0]                      last_step;
  logic [3:0]                      at_start;
  logic [1:0]                      gap [4];
  logic [1:0]                      gap_next [4];
  logic [3:0]                      lane_done;
  logic [1:0]                      relation [4];
  logic [1:0]                      relation_next [4];

  // Lane modes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gather[k] = x_mode[2*k +: 2] == SLOT_GATHER;
      for (int s = 0; s < 8; s++) begin
        row_of[k][s] = gather[k] && !x_null[8*k+s] && x_mask[s];
      end
    end
  end

  // Piece boundary
  assign remaining = x_valid ? x_mask & ~issued : 8'h00;

  always_comb begin
    logic clash;
    split[0] = 1'b0;
    for (int s = 1; s < 8; s++) begin
      clash = 1'b0;
      for (int t = 0; t < s; t++) begin
        for (int k = 0; k < 4; k++) begin
          clash |= remaining[t] && x_clash[28*k + s*(s-1)/2 + t];
        end
      end
      split[s] = remaining[s] && clash;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cut[s] = 1'b0;
      for (int u = 0; u <= s; u++) begin
        cut[s] |= split[u];
      end
    end
  end

  assign piece = remaining & ~cut;
  assign final_piece = ~|split;

  // Residency
  // The lane's mark is the pass-relative tile and beat of its next beat to
  // be written, where beat 2^BEAT_BITS means the whole tile. The tile may be
  // negative while the last tiles of the previous pass still load, so tiles
  // compare signed.
  //
  // The tile comparison is registered as relation, how far the tile being
  // loaded is past the beat's first tile: below it, at it, one past or two
  // or more past. We find it one cycle ahead from the tile of the next cycle,
  // tile_rel + full, and the I1a register's first tile. A beat that enters
  // I1a has its first tile either at the old one or one past it (x_same,
  // x_next), or it starts as below and gets the exact relation a cycle later.
  localparam logic [1:0] BELOW = 2'd0;
  localparam logic [1:0] AT = 2'd1;
  localparam logic [1:0] ONE_PAST = 2'd2;
  localparam logic [1:0] PAST = 2'd3;

  function automatic logic [1:0] relation_of(input logic signed [TILE_NUM_BITS-1:0] distance);
    if (distance < TILE_NUM_BITS'(0)) begin
      return BELOW;
    end else if (distance == TILE_NUM_BITS'(0)) begin
      return AT;
    end else if (distance == TILE_NUM_BITS'(1)) begin
      return ONE_PAST;
    end else begin
      return PAST;
    end
  endfunction

  always_comb begin
    logic signed [TILE_NUM_BITS-1:0] distance;
    for (int k = 0; k < 4; k++) begin
      distance = mark_tile[k] + TILE_NUM_BITS'(full[k]) - base_tile[k];
      if (!x_fill) begin
        relation_next[k] = relation_of(distance);
      end else if (x_same[k]) begin
        relation_next[k] = relation_of(distance);
      end else if (x_next[k]) begin
        relation_next[k] = relation_of(distance - TILE_NUM_BITS'(1));
      end else begin
        relation_next[k] = BELOW;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        relation[k] <= BELOW;
      end else begin
        relation[k] <= relation_next[k];
      end
    end
  end

  // The relation may lag behind the tiles but never runs ahead of them.
  // The check starts at the first core reset, because the state before it
  // is arbitrary and the reset reaches this stage through a register.
`ifndef SYNTHESIS
  bit checked_since_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checked_since_reset <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_relation_check
    assert property (@(posedge clk) disable iff (!rst_n || !checked_since_reset)
                     x_valid |-> relation[k] == BELOW || relation[k] == relation_of(mark_tile[k] - base_tile[k]));
  end
`endif

  always_comb begin
    logic [BEAT_BITS:0]              mark_beat;
    logic                            base_done;
    logic                            base_open;
    logic                            next_done;
    logic                            next_open;
    logic                            beat_done;
    for (int k = 0; k < 4; k++) begin
      mark_tile[k] = mark[MARK_BITS*k + BEAT_BITS + 1 +: TILE_NUM_BITS];
      mark_beat = mark[MARK_BITS*k +: BEAT_BITS + 1];
      full[k] = mark_beat[BEAT_BITS];
      base_tile[k] = x_tile0[32*k +: TILE_NUM_BITS];
      next_tile[k] = base_tile[k] + TILE_NUM_BITS'(1);
      base_done = relation[k] == ONE_PAST || relation[k] == PAST;
      base_open = relation[k] == AT;
      next_done = relation[k] == PAST;
      next_open = relation[k] == ONE_PAST;
      for (int s = 0; s < 8; s++) begin
        beat_done = {1'b0, x_index[80*k+10*s+4 +: BEAT_BITS]} < mark_beat;
        if (x_step[16*k+2*s]) begin
          written[k][s] = next_done || (next_open && beat_done);
        end else begin
          written[k][s] = base_done || (base_open && beat_done);
        end
      end
      piece_written[k] = &(~(piece & row_of[k]) | written[k]);
      rest_written[k] = &(~(remaining & row_of[k]) | written[k]);
    end
  end

  // Issue decision
  assign fire = x_valid && !row_stop_q && &piece_written;
  assign i1_ready = !x_valid || (!row_stop_q && final_piece && &rest_written);
  assign pass_end = fire && final_piece && x_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (i1_ready) begin
      issued <= '0;
    end else if (fire) begin
      issued <= issued | piece;
    end
  end

  function automatic logic signed [2:0] clamp_ahead(input logic signed [TILE_NUM_BITS-1:0] distance);
    if (distance < -TILE_NUM_BITS'(4)) begin
      return -3'sd4;
    end else if (distance > TILE_NUM_BITS'(3)) begin
      return 3'sd3;
    end else begin
      return distance[2:0];
    end
  endfunction

  function automatic logic [1:0] clamp_gap(input logic signed [TILE_NUM_BITS-1:0] distance);
    return (distance > TILE_NUM_BITS'(3)) ? 2'd3 : distance[1:0];
  endfunction

  // Lowest tile still needed
  // A lane needs the tile of its first unissued row, or else the tile of its
  // last issued row, since later beats may read that row again, or else tile
  // 0 of the pass. Steps never fall along the rows, so the first pending row
  // is in the next tile only when all pending rows are, and the last row when
  // any row is. The tile manager only asks how far the tile being loaded is
  // ahead of the needed one, so we send that distance, clamped to -4 to 3.
  // The last issued row is kept the same way, as the distance of its tile
  // from the tile being loaded. That distance is never negative, because the
  // row was written, and it only grows until the lane's next beat.
  always_comb begin
    logic [7:0]                      pending;
    logic [7:0]                      step;
    logic                            next_needed;
    logic signed [TILE_NUM_BITS-1:0] base_ahead;
    logic signed [TILE_NUM_BITS-1:0] next_ahead;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        step[s] = x_step[16*k+2*s];
      end
      pending = remaining & row_of[k];
      lane_done[k] = x_valid && |row_of[k];
      last_step[k] = |(row_of[k] & step);
      next_needed = &(~pending | step);
      base_ahead = mark_tile[k] - base_tile[k];
      next_ahead = mark_tile[k] - next_tile[k];
      if (|pending) begin
        need_ahead[3*k +: 3] = clamp_ahead(next_needed ? next_ahead : base_ahead);
      end else if (lane_done[k]) begin
        need_ahead[3*k +: 3] = clamp_ahead(last_step[k] ? next_ahead : base_ahead);
      end else if (at_start[k]) begin
        need_ahead[3*k +: 3] = clamp_ahead(mark_tile[k]);
      end else begin
        need_ahead[3*k +: 3] = {1'b0, gap[k]};
      end
      if (i1_ready && lane_done[k]) begin
        gap_next[k] = clamp_gap((last_step[k] ? next_ahead : base_ahead) + TILE_NUM_BITS'(full[k]));
      end else begin
        gap_next[k] = clamp_gap(TILE_NUM_BITS'(gap[k]) + TILE_NUM_BITS'(full[k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || pass_end) begin
        at_start[k] <= 1'b1;
      end else if (i1_ready && lane_done[k]) begin
        at_start[k] <= 1'b0;
      end
      gap[k] <= gap_next[k];
    end
  end

  // Slot bus register
  // Mode, index and base load at every edge. A slot that is not in the
  // piece goes out null, so the lanes ignore them outside a piece.
  always_ff @(posedge clk) begin
    slot_mode <= x_mode;
    slot_index <= x_index;
    slot_base <= x_base;
  end

  // Pass of the last piece issued, known from reset on for row_pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_pass <= '0;
    end else if (fire) begin
      piece_pass <= x_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_null <= '1;
      piece_valid <= 1'b0;
      piece_mask <= '0;
      piece_last <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slot_null[8*k +: 8] <= fire ? x_null[8*k +: 8] | ~piece : 8'hff;
      end
      piece_valid <= fire;
      piece_mask <= fire ? piece : 8'h00;
      piece_last <= pass_end;
    end
  end

endmodule
