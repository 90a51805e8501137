// Expansion stage, from the I0 register to the I1a register.
// Every slot of the I0 beat reads its queue entry, we form the row and first
// tile of each source (the parent index and the three lists), and each lane
// takes the source of its mode. Only a beat that the assigner flags (i0_far)
// can hold a tile step of 2 or more, which I1b cannot take, and such a beat
// is cut before its first far slot, three cycles a piece with I0 held. The
// first cycle loads the I1a register while it stays invalid, the second
// compares every slot with the registered first tiles to find the cut, and
// the third loads the piece. While a far slot remains, a bank conflict cuts
// the piece here too, so that the rest is examined again with its own first
// tiles.
module lvx_expand
  import lvx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             lane_parity,

  // I0 register
  input  logic                   i0_valid,
  input  logic [1:0]             i0_pass,
  input  logic [3:0][3:0]        i0_source,
  input  logic [3:0]             i0_position,
  input  logic                   i0_last,
  input  logic [7:0]             i0_slot_valid,
  input  logic [7:0][3:0]        i0_entry,
  input  logic [7:1]             i0_change,
  input  logic [2:0][30:0]       i0_head_row,
  input  logic [2:0][7:0]        i0_live,
  input  logic                   i0_far,
  output logic                   i0_free,
  output logic                   i0_retire,

  // queue
  input  logic [9:0][15:0]       q_parent,
  input  logic [9:0][2:0][30:0]  q_start,

  // record of the beat
  output logic [127:0]           record_data,

  // I1a register
  input  logic                   i1_ready,
  output logic                   x_valid,
  output logic [1:0]             x_pass,
  output logic                   x_last,
  output logic [7:0]             x_mask,
  output logic [3:0][1:0]        x_mode,
  output logic [3:0][7:0][9:0]   x_index,
  output logic [3:0][7:0]        x_null,
  output logic [3:0][7:0][1:0]   x_step,
  output logic [3:0][31:0]       x_tile0,
  output logic [30:0]            x_base,
  output logic                   x_fill,
  output logic [3:0]             x_same,
  output logic [3:0]             x_next,
  output logic [3:0][27:0]       x_clash
);

  localparam int ENTRIES = 10;
  localparam int SOURCES = 4;
  localparam int ROW_BITS = 31;
  localparam int TILE_WIDTH = ROW_BITS - TILE_BITS;

  // Slots already sent from a cut beat. Slot 7 always goes in the final piece.
  logic [6:0] sent;

  // slot entries
  logic [7:0][15:0]      slot_parent;
  logic [7:0][2:0][30:0] slot_start;

  for (genvar s = 0; s < 8; s++) begin : g_slot_read
    always_comb begin
      slot_parent[s] = '0;
      slot_start[s] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (i0_entry[s] == 4'(j)) begin
          slot_parent[s] = slot_parent[s] | q_parent[j];
          slot_start[s] = slot_start[s] | q_start[j];
        end
      end
    end
  end

  // Positions, counted on from the head position in the head entry. I0
  // keeps the head's rows but not its position, which is the row of list 0
  // less the start of slot 0's entry.
  logic [30:0]     head_pos;
  logic [7:0]      change;
  logic [7:0]      i0_pos_head;
  logic [7:0][2:0] i0_pos_small;
  logic [7:0]      present;

  assign head_pos = i0_head_row[0] - slot_start[0][0];
  assign change = {i0_change, 1'b0};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      i0_pos_head[s] = 1'b1;
      i0_pos_small[s] = 3'(s);
      for (int u = 1; u <= s; u++) begin
        if (change[u]) begin
          i0_pos_head[s] = 1'b0;
          i0_pos_small[s] = 3'(s - u);
        end
      end
    end
  end

  assign present = i0_slot_valid & {1'b1, ~sent};

  // Rows of every source (the parent index, then lists 0 to 2) as a base
  // and a carry into its tile, with row = base + offset and an offset under
  // 8. Only the low bits are added here, and the tile of a row is the tile
  // of its base plus the carry.
  logic [SOURCES-1:0][7:0][TILE_BITS-1:0]  low;
  logic [SOURCES-1:0][7:0]                 carry;
  logic [SOURCES-1:0][7:0][TILE_WIDTH-1:0] base_tile;
  logic [SOURCES-1:0][7:0]                 live;

  for (genvar s = 0; s < 8; s++) begin : g_parent_row
    assign low[0][s] = slot_parent[s][TILE_BITS-1:0];
    assign carry[0][s] = 1'b0;
    assign base_tile[0][s] = TILE_WIDTH'(slot_parent[s][15:TILE_BITS]);
    assign live[0][s] = present[s];
  end

  for (genvar l = 0; l < LISTS; l++) begin : g_list
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [ROW_BITS-1:0] base;
      logic [2:0]          offset;

      assign base = i0_pos_head[s] ? i0_head_row[l] : slot_start[s][l];
      assign offset = i0_pos_head[s] ? 3'(s) : i0_pos_small[s];
      assign {carry[l+1][s], low[l+1][s]} = {1'b0, base[TILE_BITS-1:0]} + (TILE_BITS+1)'(offset);
      assign base_tile[l+1][s] = base[ROW_BITS-1:TILE_BITS];
      assign live[l+1][s] = present[s] && i0_live[l][s];
    end
  end

  // first tiles of every source
  logic [SOURCES-1:0][TILE_WIDTH-1:0] tile0;
  logic [SOURCES-1:0][7:0]            first;

  // The first live slot is known from registers alone, so its entry is
  // picked before the queue is read, and its row is found with one read and
  // one add instead of from all eight slots' rows.
  for (genvar c = 0; c < SOURCES; c++) begin : g_source
    logic [3:0]          first_entry;
    logic                first_head;
    logic [2:0]          first_offset;
    logic [ROW_BITS-1:0] first_base;
    logic                first_carry;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        first[c][s] = live[c][s];
        for (int u = 0; u < s; u++) begin
          first[c][s] = first[c][s] && !live[c][u];
        end
      end
    end

    always_comb begin
      first_entry = '0;
      first_head = 1'b0;
      first_offset = '0;
      for (int s = 0; s < 8; s++) begin
        if (first[c][s]) begin
          first_entry = first_entry | i0_entry[s];
          first_head = first_head | i0_pos_head[s];
          first_offset = first_offset | (i0_pos_head[s] ? 3'(s) : i0_pos_small[s]);
        end
      end
    end

    if (c == 0) begin : g_parent
      always_comb begin
        first_base = '0;
        for (int j = 0; j < ENTRIES; j++) begin
          if (first_entry == 4'(j)) begin
            first_base = first_base | ROW_BITS'(q_parent[j]);
          end
        end
      end

      assign first_carry = 1'b0;
    end else begin : g_list
      always_comb begin
        first_base = '0;
        for (int j = 0; j < ENTRIES; j++) begin
          if (first_entry == 4'(j)) begin
            first_base = first_base | q_start[j][c-1];
          end
        end
        if (first_head) begin
          first_base = i0_head_row[c-1];
        end
      end

      assign first_carry = ({1'b0, first_base[TILE_BITS-1:0]} + (TILE_BITS+1)'(first_offset)) > (TILE_BITS+1)'(TILE_ROWS - 1);
    end

    assign tile0[c] = first_carry ? first_base[ROW_BITS-1:TILE_BITS] + TILE_WIDTH'(1) : first_base[ROW_BITS-1:TILE_BITS];
  end

  // lane modes of the beat's pass
  logic [3:0]              gather;
  logic [3:0]              position;
  logic [3:0][SOURCES-1:0] source;

  assign source = i0_source;
  assign position = i0_position;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gather[k] = |source[k];
    end
  end

  // Parent indices are below 2^16, so the parent's first tile is kept in
  // its low bits alone.
  localparam int PARENT_TILE_WIDTH = PARENT_BITS - TILE_BITS;

  // Rows against the first tiles held in the I1a register, one for each
  // source. Each live row is in that tile, in the one after, or far. The
  // same test on a source's first row tells the issue stage how a new
  // beat's first tile stands to the one before, so that it need not compare
  // full tile numbers in the cycle the beat arrives. A source that no lane
  // takes, or that has no live rows, keeps its old first tile.
  logic [SOURCES-1:0][TILE_WIDTH-1:0] tile0_q;
  logic [PARENT_TILE_WIDTH-1:0]       parent_tile0_q;
  logic [SOURCES-1:1][TILE_WIDTH-1:0] list_tile0_q;
  logic [SOURCES-1:0][7:0]            source_far;
  logic [SOURCES-1:0]                 source_same;
  logic [SOURCES-1:0]                 source_next;
  logic [SOURCES-1:0]                 used;
  logic [SOURCES-1:0]                 tile0_known;
  logic [3:0][1:0]                    lane_source;
  logic [3:0][1:0]                    source_q;
  logic [3:0]                         kept;
  logic [7:0]                         far_slot;

  for (genvar c = 0; c < SOURCES; c++) begin : g_near
    logic [TILE_WIDTH-1:0] tile0_below;
    logic [TILE_WIDTH-1:0] tile0_above;
    logic [7:0]            at_first;
    logic [7:0]            at_next;

    assign tile0_below = tile0_q[c] - TILE_WIDTH'(1);
    assign tile0_above = tile0_q[c] + TILE_WIDTH'(1);

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        if (carry[c][s]) begin
          at_first[s] = base_tile[c][s] == tile0_below;
          at_next[s] = base_tile[c][s] == tile0_q[c];
        end else begin
          at_first[s] = base_tile[c][s] == tile0_q[c];
          at_next[s] = base_tile[c][s] == tile0_above;
        end
        source_far[c][s] = live[c][s] && !at_first[s] && !at_next[s];
      end
    end

    assign source_same[c] = |(first[c] & at_first);
    assign source_next[c] = |(first[c] & at_next);
  end

  // The flags hold only where the lane kept its source and pass, since the
  // issue stage compares with the lane's old first tile, and a new pass
  // counts its tiles afresh. A source whose first tile was never loaded
  // gives neither flag, so that no unknown tile reaches the decision.
  always_comb begin
    used = '0;
    for (int k = 0; k < 4; k++) begin
      used = used | source[k];
      lane_source[k] = '0;
      for (int c = 0; c < SOURCES; c++) begin
        if (source[k][c]) begin
          lane_source[k] = lane_source[k] | 2'(c);
        end
      end
      kept[k] = |(source[k] & tile0_known) && i0_pass == x_pass && lane_source[k] == source_q[k];
    end
    for (int k = 0; k < 4; k++) begin
      x_same[k] = kept[k] && |(source[k] & source_same);
      x_next[k] = kept[k] && |(source[k] & source_next);
    end
  end

  always_comb begin
    far_slot = '0;
    for (int c = 0; c < SOURCES; c++) begin
      if (used[c]) begin
        far_slot = far_slot | source_far[c];
      end
    end
  end

  // handshake and cut
  logic       take;
  logic       capture;
  logic       analyse;
  logic       load;
  logic       final_piece;
  logic       tiles_held;
  logic       cut_ready;
  logic [7:0] far_q;
  logic [6:1] clash_slot;
  logic [6:1] clash_q;
  logic [7:0] cut_at;
  logic [7:0] piece;

  assign take = !x_valid || i1_ready;
  assign capture = i0_valid && i0_far && !tiles_held && take;
  assign analyse = i0_valid && i0_far && tiles_held && !cut_ready;
  assign load = i0_valid && take && (!i0_far || cut_ready);
  assign final_piece = !i0_far || far_q == 8'd0;
  assign i0_retire = load && final_piece;
  assign i0_free = !i0_valid || i0_retire;

  // Conflicts of the captured slots, from the I1a register
  always_comb begin
    for (int s = 1; s < 7; s++) begin
      clash_slot[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < s; t++) begin
          clash_slot[s] = clash_slot[s] | x_clash[k][s*(s-1)/2 + t];
        end
      end
    end
  end

  // A cut piece ends before its first far or conflicting slot. Where no
  // slot is far, the conflicts are left to the issue stage, which splits
  // them a cycle apart, because the rest then needs no new first tile.
  // Slot 7 has no conflict bit, since a far slot cuts before it anyway.
  assign cut_at = far_q | ({1'b0, clash_q, 1'b0} & {8{|far_q}});

  for (genvar s = 0; s < 8; s++) begin : g_piece
    assign piece[s] = present[s] && (final_piece || cut_at[s:0] == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_held <= 1'b0;
      cut_ready <= 1'b0;
      sent <= '0;
    end else if (capture) begin
      tiles_held <= 1'b1;
    end else if (analyse) begin
      cut_ready <= 1'b1;
    end else if (load) begin
      tiles_held <= 1'b0;
      cut_ready <= 1'b0;
      sent <= final_piece ? 7'd0 : (sent | piece[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (analyse) begin
      far_q <= far_slot;
      clash_q <= clash_slot;
    end
  end

  // record of the beat
  for (genvar s = 0; s < 8; s++) begin : g_record
    assign record_data[16*s +: 16] = i0_slot_valid[s] ? {1'b1, slot_parent[s][14:0]} : 16'd0;
  end

  // I1a register, also loaded by the capture cycle while it stays invalid.
  // The fields sit behind clock gates because i1_ready comes late from the
  // issue stage, and a gate takes it at one pin where an enable would reach
  // every flop.
  logic        fill;
  logic        beat_clk;
  logic [7:1]  change_q;

  assign fill = load || capture;
  assign x_fill = fill;

  // First tiles loaded, one flag a source. Both the flag and the tile wait
  // for a lane that takes the source, because the live bits of a list that
  // the job leaves out are not defined.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SOURCES; c++) begin
      if (!rst_n) begin
        tile0_known[c] <= 1'b0;
      end else if (fill && used[c] && |live[c]) begin
        tile0_known[c] <= 1'b1;
      end
    end
  end

  lvx_icg u_beat_gate (
    .clk        (clk),
    .enable     (fill),
    .test_enable(scan_en),
    .gclk       (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (load) begin
      x_valid <= 1'b1;
    end else if (i1_ready) begin
      x_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk) begin
    x_pass <= i0_pass;
    x_last <= i0_last && final_piece;
    x_mask <= piece;
    x_base <= head_pos;
    change_q <= i0_change;
    source_q <= lane_source;
    if (used[0] && |live[0]) begin
      parent_tile0_q <= tile0[0][PARENT_TILE_WIDTH-1:0];
    end
    for (int c = 1; c < SOURCES; c++) begin
      if (used[c] && |live[c]) begin
        list_tile0_q[c] <= tile0[c];
      end
    end
  end

  assign tile0_q = {list_tile0_q, TILE_WIDTH'(parent_tile0_q)};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0][9:0]       lane_index;
    logic [7:0]            lane_null;
    logic [1:0]            lane_mode;


    always_comb begin
      for (int s = 0; s < 8; s++) begin
        lane_index[s] = '0;
        lane_null[s] = 1'b1;
        if (position[k]) begin
          lane_index[s] = i0_pos_head[s] ? {1'b1, 9'(s)} : {1'b0, 6'd0, i0_pos_small[s]};
          lane_null[s] = !present[s];
        end
        for (int c = 0; c < SOURCES; c++) begin
          if (source[k][c]) begin
            lane_index[s][9] = base_tile[c][s][0] ^ carry[c][s] ^ lane_parity[k];
            lane_index[s][TILE_BITS-1:0] = low[c][s];
            lane_null[s] = !live[c][s];
          end
        end
      end
    end

    assign lane_mode = gather[k] ? SLOT_GATHER : (position[k] ? SLOT_POSITION : SLOT_NONE);

    logic lane_clk;

    lvx_icg u_lane_gate (
      .clk        (clk),
      .enable     (fill),
      .test_enable(scan_en),
      .gclk       (lane_clk)
    );

    logic [1:0]            mode_q;
    logic [7:0][9:0]       index_q;
    logic [7:0]            null_q;

    always_ff @(posedge lane_clk) begin
      mode_q <= lane_mode;
      index_q <= lane_index;
      null_q <= lane_null;
    end

    assign x_mode[k] = mode_q;
    assign x_index[k] = index_q;
    assign x_null[k] = null_q;

    // Steps and clashes follow from the registered slots. Within a piece
    // no live row is two tiles from the first, so the tile parity in the
    // buffer bit gives the step. Two live rows of different entries are
    // never equal, and two of one entry never share a bank.
    logic [7:0] live_q;
    logic [7:0] first_q;
    logic       parity0;

    always_comb begin
      parity0 = 1'b0;
      for (int s = 0; s < 8; s++) begin
        live_q[s] = (x_mode[k] == SLOT_GATHER) && !x_null[k][s];
        first_q[s] = live_q[s];
        for (int u = 0; u < s; u++) begin
          first_q[s] = first_q[s] && !live_q[u];
        end
        parity0 = parity0 | (first_q[s] & x_index[k][s][9]);
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_step_out
      assign x_step[k][s] = {1'b0, live_q[s] && (x_index[k][s][9] != parity0)};
    end

    for (genvar s = 1; s < 8; s++) begin : g_pair
      for (genvar t = 0; t < s; t++) begin : g_earlier
        assign x_clash[k][s*(s-1)/2 + t] = live_q[t] && live_q[s]
                                           && (x_index[k][t][2:0] == x_index[k][s][2:0])
                                           && (|change_q[s:t+1]);
      end
    end

    assign x_tile0[k] = 32'(tile0_q[source_q[k]]);
  end

endmodule
