// Slot assigner and I0 register.
// In an assigned pass we look at the eight queue entries from the head, with
// the head's count replaced by the rows it still owes, and give slot s to the
// first entry whose saturated prefix sum exceeds s. The window's clamped
// counts are kept aligned to the head as thermometer codes, so the loop from
// that register back to itself is a few AND-OR levels, and all full-width
// arithmetic on the head runs beside it. In a replayed pass the same I0 beat
// is formed from the record that lvx_replay holds, once all of its parents
// are queued.
module lvx_assigner
  import lvx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // job and pass control
  input  logic                   job_start,
  input  logic                   pass_begin,
  input  logic [2:0]             job_passes,
  input  logic [1:0]             job_lists,
  input  logic [63:0]            job_modes,
  input  logic [1:0]             pass_number,
  input  logic                   pass_replay,
  input  logic                   parents_done,
  output logic                   overflow,

  // queue
  input  logic [3:0]             push_valid,
  input  logic [35:0]            push_code,
  input  logic [95:0]            tail_start,
  input  logic [95:0]            tail_lower,
  input  logic [95:0]            tail_base,
  input  logic [9:0][4:0]        q_count,
  input  logic [30:0]            long_head_count,
  output logic                   long_release,
  input  logic [9:0][2:0][30:0]  q_start,
  input  logic [9:0][2:0][4:0]   q_length,
  input  logic [9:0]             q_wide,
  output logic [3:0]             space_next,

  // replay records
  input  logic                   record_valid,
  input  logic                   record_last,
  input  logic [7:0]             record_slots,
  input  logic [7:0]             record_change,
  input  logic [3:0]             record_jump,
  input  logic                   record_restart,
  input  logic [9:0]             record_count,
  output logic                   record_take,

  // expansion stage
  input  logic                   i0_free,
  input  logic                   i0_retire,

  // I0 register
  output logic                   i0_valid,
  output logic                   i0_fresh,
  output logic [1:0]             i0_pass,
  output logic [3:0][3:0]        i0_source,
  output logic [3:0]             i0_position,
  output logic                   i0_last,
  output logic [7:0]             i0_slot_valid,
  output logic [7:0][3:0]        i0_entry,
  output logic [7:1]             i0_change,
  output logic [2:0][30:0]       i0_head_row,
  output logic [2:0][7:0]        i0_live,
  output logic                   i0_far
);

  localparam int ENTRIES = 10;

  logic flush;

  assign flush = job_start || pass_begin;

  // state
  logic [ENTRIES-1:0] head;
  logic [30:0]        head_pos;
  logic [7:0][8:0]    window;
  logic               head_held;
  logic               window_last;
  logic [3:0]         ahead;
  logic [3:0]         behind;
  logic               done;
  logic               finished;
  logic               issued;
  logic [3:0]         record_slot_count;

  // entries pushed in this cycle
  logic [3:0] push_number;

  always_comb begin
    push_number = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i]) begin
        push_number = 4'(i + 1);
      end
    end
  end

  // thermometer code, bit t-1 set when the value is t or more
  function automatic logic [8:0] thermometer(input logic [3:0] value);
    logic [8:0] code;
    for (int t = 1; t <= 9; t++) begin
      code[t-1] = (value >= 4'(t));
    end
    return code;
  endfunction

  // saturating sum of two thermometer codes
  function automatic logic [8:0] sum_codes(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] code;
    for (int t = 1; t <= 9; t++) begin
      code[t-1] = a[t-1] || b[t-1];
      for (int i = 1; i < t; i++) begin
        code[t-1] = code[t-1] || (a[i-1] && b[t-i-1]);
      end
    end
    return code;
  endfunction

  // binary value of a thermometer code
  function automatic logic [3:0] code_value(input logic [8:0] code);
    logic [3:0] value;
    value[3] = code[7];
    value[2] = code[3] && !code[7];
    value[1] = (code[1] && !code[3]) || (code[5] && !code[7]);
    value[0] = (code[0] && !code[1]) || (code[2] && !code[3]) || (code[4] && !code[5])
               || (code[6] && !code[7]) || code[8];
    return value;
  endfunction

  function automatic logic [3:0] clamp(input logic [5:0] count, input logic [3:0] limit);
    return (count > 6'(limit)) ? limit : count[3:0];
  endfunction

  // a small count as a signed value
  function automatic logic signed [6:0] signed_count(input logic [5:0] value);
    return $signed({1'b0, value});
  endfunction

  // a small signed value clamped to 0 to limit
  function automatic logic [4:0] bounded(input logic signed [6:0] value, input logic [4:0] limit);
    logic [4:0] result;
    if (value < 0) begin
      result = 5'd0;
    end else if (value > $signed({2'b00, limit})) begin
      result = limit;
    end else begin
      result = value[4:0];
    end
    return result;
  endfunction

  // Window read. The window register keeps thermometer codes, all ones
  // where it holds no entry. Entries pushed in the last cycle are not in it
  // yet. They were placed in staged at their window positions, all ones
  // elsewhere, and an AND merges the two.
  logic [7:0][8:0] staged;
  logic            staged_head;
  logic            staged_last;
  logic [8:0]      valid;
  logic [7:0][8:0] code;

  for (genvar k = 0; k < 8; k++) begin : g_window
    assign code[k] = window[k] & staged[k];
    if (k == 0) begin : g_head
      assign valid[k] = head_held || staged_head;
    end else begin : g_later
      assign valid[k] = !code[k][8];
    end
  end

  assign valid[8] = window_last || staged_last;

  // prefix sums, three levels
  logic [8:0] prefix [8];
  logic [8:0]      sum_01;
  logic [8:0]      sum_23;
  logic [8:0]      sum_03;
  logic [8:0]      sum_45;
  logic [8:0]      sum_67;
  logic [8:0]      sum_46;
  logic [8:0]      sum_47;

  assign sum_01 = sum_codes(code[0], code[1]);
  assign sum_23 = sum_codes(code[2], code[3]);
  assign sum_45 = sum_codes(code[4], code[5]);
  assign sum_67 = sum_codes(code[6], code[7]);
  assign sum_46 = sum_codes(sum_45, code[6]);
  assign sum_47 = sum_codes(sum_45, sum_67);
  assign sum_03 = sum_codes(sum_01, sum_23);

  assign prefix[0] = code[0];
  assign prefix[1] = sum_01;
  assign prefix[2] = sum_codes(sum_01, code[2]);
  assign prefix[3] = sum_03;
  assign prefix[4] = sum_codes(sum_03, code[4]);
  assign prefix[5] = sum_codes(sum_03, sum_45);
  assign prefix[6] = sum_codes(sum_03, sum_46);
  assign prefix[7] = sum_codes(sum_03, sum_47);

  // slot owners
  logic [7:0][7:0] owner;
  logic [7:0]      slot_valid;
  logic [7:1]      assign_change;

  for (genvar k = 0; k < 8; k++) begin : g_owner
    for (genvar s = 0; s < 8; s++) begin : g_slot
      if (k == 0) begin : g_first
        assign owner[k][s] = prefix[k][s];
      end else begin : g_later
        assign owner[k][s] = prefix[k][s] && !prefix[k-1][s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_valid[s] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        slot_valid[s] = slot_valid[s] || (owner[k][s] && valid[k]);
      end
    end
    for (int s = 1; s < 8; s++) begin
      assign_change[s] = 1'b0;
      for (int k = 1; k < 8; k++) begin
        assign_change[s] = assign_change[s] || (owner[k][s] && !owner[k][s-1]);
      end
    end
  end

  // new head, the first entry the beat does not finish
  logic [8:0] jump;
  logic [8:0] partial;
  logic       row_after;

  assign jump[0] = prefix[0][8];
  assign partial[0] = 1'b1;

  for (genvar k = 1; k < 9; k++) begin : g_jump
    if (k < 8) begin : g_inside
      assign jump[k] = prefix[k][8] && !prefix[k-1][8];
    end else begin : g_after
      assign jump[k] = !prefix[7][8];
    end
    assign partial[k] = !prefix[k-1][7];
  end

  assign row_after = |(jump & valid);

  // absolute index of each window position
  logic [8:0][ENTRIES-1:0] position;
  logic [8:0][3:0]         position_index;
  logic [7:0][3:0]         assign_entry;

  for (genvar k = 0; k < 9; k++) begin : g_position
    for (genvar j = 0; j < ENTRIES; j++) begin : g_rotate
      assign position[k][j] = head[(j - k + ENTRIES) % ENTRIES];
    end

    always_comb begin
      position_index[k] = 4'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (position[k][j]) begin
          position_index[k] = position_index[k] | 4'(j);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      assign_entry[s] = 4'd0;
      for (int k = 0; k < 8; k++) begin
        if (owner[k][s]) begin
          assign_entry[s] = assign_entry[s] | position_index[k];
        end
      end
    end
  end

  // list lengths of the window
  logic [8:0][2:0][4:0] window_length;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      window_length[k] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (position[k][j]) begin
          window_length[k] = window_length[k] | q_length[j];
        end
      end
    end
  end

  // Head arithmetic beside the loop. The head's count is its longest
  // configured list, so the rows it has left follow from the list ends. Under
  // the shortest-list rule this overstates them, and the full count would
  // have to be queued. The full-width sums take most of a cycle, so they are
  // made one cycle ahead. Their clamped results and the rows the head gives
  // in this cycle are registered for the next. A head that is new in this
  // cycle has given at most 8 rows, and its small clamped count and lengths
  // are exact.
  logic [2:0][30:0]       head_start;
  logic [2:0][30:0]       head_end;
  logic [2:0][30:0]       queued_end;
  logic [2:0][30:0]       head_row;
  logic [2:0]             configured;
  logic [2:0][4:0]        list_left;
  logic [4:0]             head_count;
  logic [30:0]            head_full;
  logic [4:0]             owed;
  logic [4:0]             owed_before;
  logic [3:0]             head_given;
  logic                   head_kept;
  logic                   left_ready;
  logic [2:0][4:0]        left_before;
  logic [3:0]             given_before;
  logic [2:0][4:0]        list_rem;
  logic [2:0][3:0]        rows_continue;
  logic [3:0]             stay_clamp;
  logic [30:0]            head_pos_step;

  function automatic logic [4:0] list_rows(input logic [30:0] list_end, input logic [30:0] list_start,
                                           input logic [30:0] pos);
    logic signed [32:0] rows;
    rows = $signed({2'b00, list_end}) - $signed({2'b00, list_start}) - $signed({2'b00, pos});
    if (rows < 0) begin
      return 5'd0;
    end else if (rows > 33'sd25) begin
      return 5'd25;
    end else begin
      return rows[4:0];
    end
  endfunction

  // The same for the newest entry, whose end is the length unit's tail,
  // (lower - base) cut to 31 bits. We take the four terms in one sum, so
  // that the tail's subtraction is not followed by a second one, and put
  // back the part that the cut to 31 bits removes, which only needs the top
  // bits of lower - base.
  function automatic logic [4:0] tail_rows(input logic [31:0] lower, input logic [31:0] base,
                                           input logic [30:0] list_start, input logic [30:0] pos);
    logic [32:0]        difference;
    logic signed [35:0] wrap;
    logic signed [35:0] rows;
    difference = {1'b0, lower} - {1'b0, base};
    wrap = {{3{difference[32]}}, difference[32:31], 31'd0};
    rows = $signed({4'b0000, lower}) - $signed({4'b0000, base}) - $signed({5'b00000, list_start})
      - $signed({5'b00000, pos}) - wrap;
    if (rows < 0) begin
      return 5'd0;
    end else if (rows > 36'sd25) begin
      return 5'd25;
    end else begin
      return rows[4:0];
    end
  endfunction

  always_comb begin
    head_start = '0;
    queued_end = '0;
    head_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (head[j]) begin
        head_count = head_count | q_count[j];
        head_start = head_start | q_start[j];
      end
      if (position[1][j]) begin
        queued_end = queued_end | q_start[j];
      end
    end
    // The newest entry ends at the length unit's tail, which moves at the
    // edge where the entries behind it are pushed.
    head_end = queued_end;
    if (ahead == 4'd1) begin
      for (int l = 0; l < LISTS; l++) begin
        head_end[l] = tail_start[32*l +: 31];
      end
    end
  end

  // The head's rows still owed come from its count alone. A count of 31
  // stands for 31 or more, whose full value is in the queue's long-count
  // register at its head.
  assign head_full = (head_count == 5'd31) ? long_head_count : 31'(head_count);

  always_comb begin
    logic signed [32:0] rows;

    rows = $signed({2'b00, head_full}) - $signed({2'b00, head_pos});
    if (rows < 0) begin
      owed = 5'd0;
    end else if (rows > 33'sd25) begin
      owed = 5'd25;
    end else begin
      owed = rows[4:0];
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      configured[l] = (2'(l) < job_lists) || (l == 0);
      head_row[l] = head_start[l] + head_pos;
      if (ahead == 4'd1) begin
        list_left[l] = tail_rows(tail_lower[32*l +: 32], tail_base[32*l +: 32], head_start[l], head_pos);
      end else begin
        list_left[l] = list_rows(queued_end[l], head_start[l], head_pos);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      left_ready <= 1'b0;
    end else begin
      left_ready <= (ahead != 4'd0) && head_kept && !(ahead == 4'd1 && staged_head);
    end
  end

  always_ff @(posedge clk) begin
    left_before <= list_left;
    owed_before <= owed;
    given_before <= head_given;
  end

  // rows the head has left in this cycle
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      if (left_ready) begin
        list_rem[l] = bounded(signed_count(6'(left_before[l])) - signed_count(6'(given_before)), 5'd17);
      end else begin
        list_rem[l] = bounded(signed_count(6'(window_length[0][l])) - signed_count(6'(head_pos[3:0])), 5'd16);
      end
      rows_continue[l] = clamp(6'(list_rem[l]), 4'd8);
    end
    if (left_ready) begin
      stay_clamp = 4'(bounded(signed_count(6'(owed_before)) - signed_count(6'(given_before)) - 7'sd8, 5'd9));
    end else begin
      stay_clamp = 4'(bounded(signed_count(6'(head_count)) - signed_count(6'(head_pos[3:0])) - 7'sd8, 5'd9));
    end
  end

  assign head_pos_step = head_pos + 31'd8;

  // Live slots of each list. The rows of entry k end at slot
  // prefix[k-1] + length, and the head's after the rows it has left.
  logic [2:0][7:0] assign_live;

  for (genvar l = 0; l < LISTS; l++) begin : g_live
    logic [7:0][8:0] row_end;

    assign row_end[0] = thermometer(rows_continue[l]);

    for (genvar k = 1; k < 8; k++) begin : g_end
      assign row_end[k] = sum_codes(prefix[k-1], thermometer(clamp(6'(window_length[k][l]), 4'd8)));
    end

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        assign_live[l][s] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          assign_live[l][s] = assign_live[l][s] || (owner[k][s] && row_end[k][s]);
        end
        assign_live[l][s] = assign_live[l][s] && slot_valid[s];
      end
    end
  end

  // wide steps inside the beat
  logic [8:1] wide;
  logic [7:1] assign_span;

  for (genvar k = 1; k < 9; k++) begin : g_wide
    assign wide[k] = |(position[k] & q_wide);
  end

  for (genvar k = 1; k < 8; k++) begin : g_span
    assign assign_span[k] = !prefix[k-1][7] && valid[k];
  end

  // Entries that enter the window register come from the ring, one cycle
  // after they are written. The push port only fills staged, to keep the
  // length unit's late outputs out of the loop.
  logic [9:0][8:0]   ring_code;
  logic [9:0][8:0]   ring_code9;
  logic [9:0][4:0]   ring_count16;
  logic [16:0][8:0]  next_code;
  logic [8:0][8:0]   next_code9;
  logic [16:0]       next_present;
  logic [8:1][4:0]   next_count16;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      ring_code[m] = '0;
      ring_code9[m] = '0;
      ring_count16[m] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (head[(j - m + ENTRIES) % ENTRIES]) begin
          ring_code[m] = ring_code[m] | thermometer(clamp(6'(q_count[j]), 4'd8));
          ring_code9[m] = ring_code9[m] | thermometer(clamp(6'(q_count[j]), 4'd9));
          ring_count16[m] = ring_count16[m] | ((q_count[j] > 5'd16) ? 5'd16 : q_count[j]);
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 17; m++) begin
      next_present[m] = (m < ENTRIES) && (4'(m) < ahead);
      next_code[m] = next_present[m] ? ring_code[m % ENTRIES] : '1;
      if (m < 9) begin
        next_code9[m] = next_present[m] ? ring_code9[m % ENTRIES] : '1;
      end
    end
  end

  for (genvar m = 1; m < 9; m++) begin : g_count
    assign next_count16[m] = ring_count16[m];
  end

  // rows left in a partly taken new head, count + prefix - 8
  logic [8:1][8:0] part_clamp;

  for (genvar k = 1; k < 9; k++) begin : g_part
    logic [8:0] left;
    always_comb begin
      for (int t = 1; t <= 9; t++) begin
        left[t-1] = (next_count16[k] == 5'd16);
        for (int c = 1; c < 16; c++) begin
          if (t + 8 - c <= 0) begin
            left[t-1] = left[t-1] || (next_count16[k] == 5'(c));
          end else if (t + 8 - c <= 9) begin
            left[t-1] = left[t-1] || ((next_count16[k] == 5'(c)) && prefix[k-1][t+7-c]);
          end
        end
      end
    end
    assign part_clamp[k] = left;
  end

  // replayed beat
  logic [7:0][3:0]      record_offset;
  logic [7:0][3:0]      record_entry;
  logic                 record_empty;
  logic                 record_ready;
  logic [2:0]           record_group;
  logic [30:0]          record_pos;
  logic [30:0]          record_pos_next;
  logic [7:0]           record_head_group;
  logic [7:0][2:0]      record_pos_small;
  logic [7:0][2:0][4:0] record_length;
  logic [2:0][3:0]      record_rows;
  logic [2:0][7:0]      record_live;
  logic [8:1]           record_span;

  for (genvar s = 0; s < 8; s++) begin : g_offset
    assign record_offset[s] = 4'($countones(record_change[s:0]));
  end

  assign record_empty = !record_slots[0];
  assign record_ready = record_valid && (record_empty || (ahead > record_jump));

  for (genvar k = 1; k < 9; k++) begin : g_record_span
    assign record_span[k] = (4'(k) <= record_jump);
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      record_entry[s] = 4'd0;
      record_length[s] = '0;
      for (int k = 0; k < 9; k++) begin
        if (record_offset[s] == 4'(k)) begin
          record_entry[s] = record_entry[s] | position_index[k];
          record_length[s] = record_length[s] | window_length[k];
        end
      end
      record_head_group[s] = 1'b1;
      record_pos_small[s] = 3'(s);
      for (int u = 1; u <= s; u++) begin
        if (record_change[u]) begin
          record_head_group[s] = 1'b0;
          record_pos_small[s] = 3'(s - u);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      record_rows[l] = record_change[0] ? clamp(6'(window_length[1][l]), 4'd8) : rows_continue[l];
      for (int s = 0; s < 8; s++) begin
        if (record_head_group[s]) begin
          record_live[l][s] = record_slots[s] && (4'(s) < record_rows[l]);
        end else begin
          record_live[l][s] = record_slots[s] && ({2'b00, record_pos_small[s]} < record_length[s][l]);
        end
      end
    end
  end

  always_comb begin
    record_slot_count = 4'd0;
    record_group = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (record_slots[s]) begin
        record_slot_count = 4'(s + 1);
      end
      if (s > 0 && record_change[s]) begin
        record_group = 3'(s);
      end
    end
  end

  assign record_pos = record_restart ? 31'd0 : head_pos;
  assign record_pos_next = (|record_change[7:1]) ? 31'(record_slot_count - 4'(record_group))
                                                   : record_pos + 31'(record_slot_count);

  // issue decision
  logic record_pass;
  logic overflow_beat;
  logic issue_assign;
  logic issue_empty;
  logic issue_replay;
  logic issue;
  logic last_assign;

  assign record_pass = (job_passes > 3'd1) && !pass_replay;

  // A beat is recorded in its first cycle in I0, so a fresh beat in I0 is
  // not counted yet.
  always_comb begin
    if (i0_fresh) begin
      overflow_beat = (record_count == 10'(RECORDS - 2));
    end else begin
      overflow_beat = (record_count == 10'(RECORDS - 1));
    end
  end

  // A flush cycle still shows the previous pass, so nothing issues in it.
  assign issue_assign = i0_free && !flush && !pass_replay && !finished && valid[0] && (row_after || done);
  assign issue_empty = i0_free && !flush && !pass_replay && !finished && !valid[0] && done && !issued;
  assign issue_replay = i0_free && !flush && pass_replay && record_ready;
  assign issue = issue_assign || issue_empty || issue_replay;
  assign last_assign = !row_after || (record_pass && overflow_beat);

  assign record_take = issue_replay;

  // A long entry can only be left behind as the head, since no beat covers
  // its 31 rows or more from any other place.
  assign long_release = (head_count == 5'd31)
                        && ((issue_assign && !jump[0]) || (issue_replay && record_jump != 4'd0));

  // rows the head gives in this cycle, while it stays the head
  assign head_kept = !flush && !(issue_assign && !jump[0]) && !(issue_replay && record_jump != 4'd0);

  always_comb begin
    if (issue_assign && jump[0]) begin
      head_given = 4'd8;
    end else if (issue_replay && !record_empty) begin
      head_given = record_slot_count;
    end else begin
      head_given = 4'd0;
    end
  end

  // Entries held. A beat moves its entries from ahead of the head to behind
  // it, where I0 holds them until the beat leaves.
  logic [3:0] jump_number;
  logic [3:0] ahead_next;
  logic [3:0] behind_next;

  always_comb begin
    jump_number = 4'd0;
    for (int k = 0; k < 9; k++) begin
      if (jump[k]) begin
        jump_number = 4'(k);
      end
    end
  end

  // Free entries for queue_space. They do not depend on the loop, since an
  // assigned beat only moves entries from ahead of the head to behind it.
  // Whether I0 lets go of its entries is chosen last.
  logic [3:0] space_kept;
  logic [3:0] space_freed;

  assign space_kept = 4'(ENTRIES) - ahead - behind - push_number;
  assign space_freed = 4'(ENTRIES) - ahead + 4'(issue_replay && record_change[0]) - push_number;
  assign space_next = (i0_retire || !i0_valid) ? space_freed : space_kept;

  always_comb begin
    if (issue_assign) begin
      behind_next = jump_number;
    end else if (issue_replay) begin
      behind_next = record_jump - 4'(record_change[0]);
    end else if (i0_retire) begin
      behind_next = 4'd0;
    end else begin
      behind_next = behind;
    end
  end

  // Window and head update. The next state is formed for each outcome of
  // the cycle (no beat, an assigned beat, a replayed beat) beside the issue
  // decision, which then only chooses among them. The decision is the
  // latest signal of the loop, because it waits for i1_ready through i0_free.
  localparam int IDLE = 0;
  localparam int ASSIGNED = 1;
  localparam int REPLAYED = 2;

  logic [1:0]           outcome;
  logic [2:0][8:0]      shift_outcome;
  logic [10:0]          ahead_place;
  logic [2:0][10:0]     count_outcome;
  logic [2:0][3:0]      ahead_outcome;
  logic [2:0][7:0][8:0] window_outcome;
  logic [2:0]           window_last_outcome;
  logic [2:0]           head_held_outcome;
  logic [ENTRIES-1:0]   head_next;
  logic [7:0][8:0]      window_next;
  logic                 head_held_next;
  logic                 window_last_next;
  logic [8:0]           head_code;
  logic [3:0]           given;

  always_comb begin
    if (issue_assign) begin
      outcome = 2'(ASSIGNED);
    end else if (issue_replay) begin
      outcome = 2'(REPLAYED);
    end else begin
      outcome = 2'(IDLE);
    end
  end

  assign shift_outcome[IDLE] = 9'd1;
  assign shift_outcome[ASSIGNED] = jump;
  assign shift_outcome[REPLAYED] = 9'd1 << record_jump;

  always_comb begin
    ahead_place = '0;
    ahead_place[ahead] = 1'b1;
    for (int g = 0; g < 3; g++) begin
      count_outcome[g] = '0;
      for (int k = 0; k < 9; k++) begin
        for (int m = 0; m < 11; m++) begin
          if (m + k < 11) begin
            count_outcome[g][m] = count_outcome[g][m] || (shift_outcome[g][k] && ahead_place[m + k]);
          end
        end
      end
      for (int k = 1; k < 8; k++) begin
        window_outcome[g][k] = '0;
        for (int m = 0; m < 9; m++) begin
          if (shift_outcome[g][m]) begin
            window_outcome[g][k] = window_outcome[g][k] | next_code[k + m];
          end
        end
      end
      window_last_outcome[g] = 1'b0;
      for (int m = 0; m < 9; m++) begin
        window_last_outcome[g] = window_last_outcome[g] || (shift_outcome[g][m] && next_present[8 + m]);
      end
    end
    window_outcome[ASSIGNED][0] = head_code;
    window_outcome[REPLAYED][0] = '1;
    window_outcome[IDLE][0] = valid[0] ? code[0] : next_code9[0];
  end

  always_comb begin
    given = '0;
    head_code = '0;
    for (int k = 1; k < 9; k++) begin
      if (jump[k]) begin
        given = given | (4'd8 - code_value(prefix[k-1]));
        head_code = head_code | (partial[k] ? part_clamp[k] : next_code9[k]);
      end
    end
    if (jump[0]) begin
      head_code = thermometer(stay_clamp);
    end
  end

  always_comb begin
    head_held_outcome[ASSIGNED] = |(jump & valid);
    head_held_outcome[REPLAYED] = 1'b0;
    head_held_outcome[IDLE] = valid[0] || (ahead != 4'd0);
  end

  // entries ahead after the pushes, one-hot shifted by the push count
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      ahead_outcome[g] = 4'd0;
      for (int m = 0; m < 11; m++) begin
        for (int n = 0; n < 5; n++) begin
          if (m >= n && count_outcome[g][m - n] && push_number == 4'(n)) begin
            ahead_outcome[g] = ahead_outcome[g] | 4'(m);
          end
        end
      end
    end
  end

  assign ahead_next = ahead_outcome[outcome];
  assign window_next = window_outcome[outcome];
  assign head_held_next = head_held_outcome[outcome];
  assign window_last_next = window_last_outcome[outcome];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ahead <= 4'd0;
      behind <= 4'd0;
    end else begin
      ahead <= ahead_next;
      behind <= behind_next;
    end
  end

  always_comb begin
    head_next = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      for (int k = 0; k < 9; k++) begin
        head_next[j] = head_next[j] || (shift_outcome[outcome][k] && head[(j - k + ENTRIES) % ENTRIES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window <= '1;
      head_held <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window <= window_next;
      head_held <= head_held_next;
      window_last <= window_last_next;
    end
  end

  // pushed entries behind those that stay, for each outcome
  logic [2:0][7:0][8:0] staged_outcome;
  logic [2:0]           staged_head_outcome;
  logic [2:0]           staged_last_outcome;
  logic [7:0][8:0]      staged_next;
  logic                 staged_head_next;
  logic                 staged_last_next;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      staged_outcome[g] = '1;
      staged_head_outcome[g] = 1'b0;
      staged_last_outcome[g] = 1'b0;
      for (int k = 0; k < 9; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (k >= i && count_outcome[g][k - i] && push_valid[i]) begin
            if (k == 0) begin
              staged_outcome[g][k] = push_code[9*i +: 9];
              staged_head_outcome[g] = 1'b1;
            end else if (k < 8) begin
              staged_outcome[g][k] = {1'b0, push_code[9*i +: 8]};
            end else begin
              staged_last_outcome[g] = 1'b1;
            end
          end
        end
      end
    end
    staged_next = staged_outcome[outcome];
    staged_head_next = staged_head_outcome[outcome];
    staged_last_next = staged_last_outcome[outcome];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staged <= '1;
      staged_head <= 1'b0;
      staged_last <= 1'b0;
    end else begin
      staged <= staged_next;
      staged_head <= staged_head_next;
      staged_last <= staged_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= ENTRIES'(1);
      head_pos <= '0;
    end else if (issue_assign) begin
      head <= head_next;
      head_pos <= jump[0] ? head_pos_step : 31'(given);
    end else if (issue_replay) begin
      head <= head_next;
      if (!record_empty) begin
        head_pos <= record_pos_next;
      end
    end
  end

  // Pass state. parents_done counts once no push is on its way to the window.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done <= 1'b0;
      finished <= 1'b0;
      issued <= 1'b0;
    end else begin
      done <= parents_done && (push_valid == 4'd0);
      if (issue_assign || issue_empty) begin
        issued <= 1'b1;
        finished <= last_assign || issue_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= issue_assign && record_pass && overflow_beat && row_after;
    end
  end

  // I0 register. Its fields load whenever I0 is free, beat or not, so that
  // only i0_valid waits for the issue decision at the end of the loop. They
  // sit behind a clock gate, since i0_free follows the late i1_ready.
  logic i0_clk;

  lvx_icg u_i0_gate (
    .clk        (clk),
    .enable     (i0_free),
    .test_enable(scan_en),
    .gclk       (i0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_fresh <= 1'b0;
    end else begin
      i0_fresh <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else if (issue) begin
      i0_valid <= 1'b1;
    end else if (i0_retire) begin
      i0_valid <= 1'b0;
    end
  end

  // Each lane's source, the parent index or a list, decoded ahead of the
  // expansion stage
  logic [3:0][3:0] lane_source;
  logic [3:0]      lane_position;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        lane_source[k][c] = job_modes[16*pass_number + 4*k +: 4] == MODE_PARENT + 4'(c);
      end
      lane_position[k] = job_modes[16*pass_number + 4*k +: 4] == MODE_POSITION;
    end
  end

  always_ff @(posedge i0_clk) begin
    i0_pass <= pass_number;
    i0_source <= lane_source;
    i0_position <= lane_position;
    if (pass_replay) begin
      i0_last <= record_last;
      i0_slot_valid <= record_slots;
      i0_entry <= record_entry;
      i0_change <= record_change[7:1];
      i0_head_row <= record_change[0] ? head_end : head_row;
      i0_live <= record_live;
      i0_far <= |(record_span & wide[8:1]);
    end else if (!valid[0]) begin
      i0_last <= 1'b1;
      i0_slot_valid <= '0;
      i0_far <= 1'b0;
    end else begin
      i0_last <= last_assign;
      i0_slot_valid <= slot_valid;
      i0_entry <= assign_entry;
      i0_change <= assign_change;
      i0_head_row <= head_row;
      i0_live <= assign_live;
      i0_far <= |(assign_span & wide[7:1]);
    end
  end

endmodule
