// Loei-LVX reference model: expected rows, beats and status of one job
package lvx_ref_pkg;

  localparam int TILE_ROWS = 512;
  localparam int LANES = 4;
  localparam int SLOTS = 8;
  localparam int LISTS = 3;
  localparam int PASSES = 4;
  localparam int MULTIPASS_MAX_PARENTS = 1023;
  localparam int RECORDS = 512;
  localparam int BEATS_MAX = 65535;

  localparam int MODE_NONE = 0;
  localparam int MODE_PARENT = 1;
  localparam int MODE_CHILD0 = 2;
  localparam int MODE_CHILD1 = 3;
  localparam int MODE_CHILD2 = 4;
  localparam int MODE_POSITION = 5;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ORDER_ERR = 2;
  localparam int STATUS_OFFSET_ERR = 3;
  localparam int STATUS_OVERFLOW = 4;

  // One output row: column c in data[c], its null flag in nulls[c]
  typedef struct packed {
    logic [3:0][63:0] data;
    logic [3:0] nulls;
  } lvx_row_t;

  // One issued beat or piece. Slot s carries row 8*decision+s of the pass.
  typedef struct packed {
    int unsigned decision;
    logic [7:0] mask;
    logic last;
  } lvx_beat_t;

  // A column as the decoder sends it, row r at index r
  class lvx_column;
    logic [63:0] data[$];
    bit valid[$];

    function new();
      data.delete();
      valid.delete();
    endfunction
  endclass

  // Offsets of one list as sent, offset j at index j
  class lvx_offsets;
    int unsigned values[$];

    function new();
      values.delete();
    endfunction
  endclass

  // A job as the host programs it and the decoder and offset sender feed it
  class lvx_job;
    int unsigned parents;
    int unsigned list_field;
    int unsigned passes;
    logic [15:0] modes[PASSES];
    lvx_offsets offsets[LISTS];
    lvx_column columns[PASSES][LANES];
    bit order_fault;
    string name;

    function new();
      parents = 0;
      list_field = 1;
      passes = 1;
      order_fault = 0;
      name = "";
      foreach (modes[p]) modes[p] = '0;
      foreach (offsets[i]) offsets[i] = new();
      foreach (columns[p, k]) columns[p][k] = new();
    endfunction

    function int unsigned lists();
      return (list_field == 0) ? 1 : list_field;
    endfunction

    // Lane mode of a pass with the codes that act as NONE folded in
    function int unsigned lane_mode(int unsigned pass, int unsigned lane);
      int unsigned code;
      code = 32'(modes[pass][4*lane +: 4]);
      if (code > MODE_POSITION) return MODE_NONE;
      if (code >= MODE_CHILD0 && code <= MODE_CHILD2 && code - MODE_CHILD0 >= lists()) return MODE_NONE;
      return code;
    endfunction

    // Offset j of list i after clamping to the running maximum
    function int unsigned clamped(int unsigned list, int unsigned index);
      lvx_offsets sent;
      int unsigned top;
      sent = offsets[list];
      top = sent.values[0];
      for (int unsigned j = 1; j <= index; j++)
        if (sent.values[j] > top) top = sent.values[j];
      return top;
    endfunction

    function int unsigned first_offset(int unsigned list);
      lvx_offsets sent;
      sent = offsets[list];
      return sent.values[0];
    endfunction

    // Rows of the job, for sizing jobs before their columns exist
    function int unsigned job_rows();
      int unsigned rows;
      int unsigned top[LISTS];
      int unsigned previous[LISTS];
      rows = 0;
      for (int unsigned i = 0; i < lists(); i++) begin
        lvx_offsets sent;
        sent = offsets[i];
        top[i] = sent.values[0];
      end
      for (int unsigned p = 0; p < parents; p++) begin
        int unsigned count;
        count = 0;
        for (int unsigned i = 0; i < lists(); i++) begin
          lvx_offsets sent;
          sent = offsets[i];
          previous[i] = top[i];
          if (sent.values[p + 1] > top[i]) top[i] = sent.values[p + 1];
          if (top[i] - previous[i] > count) count = top[i] - previous[i];
        end
        rows += count;
      end
      return rows;
    endfunction

    function bit refused();
      return passes > 1 && parents > MULTIPASS_MAX_PARENTS;
    endfunction

    // Rows of the column that a lane takes in a pass
    function int unsigned column_rows(int unsigned pass, int unsigned lane);
      int unsigned mode;
      if (refused()) return 0;
      mode = lane_mode(pass, lane);
      if (mode == MODE_PARENT) return parents;
      if (mode >= MODE_CHILD0 && mode <= MODE_CHILD2)
        return clamped(mode - MODE_CHILD0, parents) - first_offset(mode - MODE_CHILD0);
      return 0;
    endfunction

    function int unsigned tiles(int unsigned pass, int unsigned lane);
      return (column_rows(pass, lane) + TILE_ROWS - 1) / TILE_ROWS;
    endfunction
  endclass

  // Expected beats and rows of one pass
  class lvx_pass_expect;
    lvx_row_t rows[$];
    lvx_beat_t beats[$];

    function new();
      rows.delete();
      beats.delete();
    endfunction
  endclass

  // Expected outcome of one job
  class lvx_expect;
    lvx_pass_expect passes[$];
    bit refused;
    bit overflow;
    bit offset_error;
    bit order_error;
    int unsigned job_rows;
    int unsigned decisions;
    int unsigned pieces;
    logic [31:0] status;
    logic [31:0] beats_register;

    function new();
      passes.delete();
      refused = 0;
      overflow = 0;
      offset_error = 0;
      order_error = 0;
      job_rows = 0;
      decisions = 0;
      pieces = 0;
      status = '0;
      beats_register = '0;
    endfunction
  endclass

  // Per-slot view of one lane: the value, and the column row it gathers, if any
  typedef struct {
    logic [63:0] data;
    bit is_null;
    bit gathers;
    int unsigned row;
  } lvx_lane_slot_t;

  function automatic lvx_lane_slot_t lane_slot(lvx_job job, int unsigned pass, int unsigned lane,
                                               int unsigned parent, int unsigned position,
                                               const ref int unsigned starts[LISTS],
                                               const ref int unsigned lengths[LISTS]);
    lvx_lane_slot_t slot;
    int unsigned mode;
    int unsigned list;
    lvx_column column;

    slot.data = '0;
    slot.is_null = 1;
    slot.gathers = 0;
    slot.row = 0;
    mode = job.lane_mode(pass, lane);
    column = job.columns[pass][lane];

    case (mode)
      MODE_PARENT: begin
        slot.gathers = 1;
        slot.row = parent;
      end
      MODE_POSITION: begin
        slot.data = 64'(position);
        slot.is_null = 0;
      end
      MODE_NONE: ;
      default: begin
        list = mode - MODE_CHILD0;
        if (position < lengths[list]) begin
          slot.gathers = 1;
          slot.row = starts[list] + position;
        end
      end
    endcase

    if (slot.gathers) begin
      if (slot.row >= column.data.size())
        $fatal(1, "lvx_ref_pkg: job %s pass %0d lane %0d has no column row %0d", job.name, pass, lane, slot.row);
      slot.is_null = !column.valid[slot.row];
      slot.data = slot.is_null ? '0 : column.data[slot.row];
    end
    return slot;
  endfunction

  // Split one decision beat of n slots into pieces. A lane splits before the first
  // slot that needs a tile other than its first one or the next, or a bank that an
  // earlier slot of the piece reads at another row.
  function automatic void split_beat(const ref bit gathers[SLOTS][LANES], const ref int unsigned rows[SLOTS][LANES],
                                     input int unsigned decision, input int unsigned count, input bit last_decision,
                                     ref lvx_beat_t beats[$]);
    int unsigned start;
    int unsigned split;
    int first_tile;
    int bank_row[SLOTS];
    lvx_beat_t beat;

    start = 0;
    while (start < count) begin
      split = count;
      for (int lane = 0; lane < LANES; lane++) begin
        first_tile = -1;
        foreach (bank_row[b]) bank_row[b] = -1;
        for (int unsigned s = start; s < split; s++) begin
          int tile;
          int bank;
          if (!gathers[s][lane]) continue;
          tile = int'(rows[s][lane] / TILE_ROWS);
          bank = int'(rows[s][lane] % SLOTS);
          if (first_tile < 0) first_tile = tile;
          if (tile != first_tile && tile != first_tile + 1) begin
            split = s;
            break;
          end
          if (bank_row[bank] >= 0 && bank_row[bank] != int'(rows[s][lane])) begin
            split = s;
            break;
          end
          bank_row[bank] = int'(rows[s][lane]);
        end
      end
      beat.decision = decision;
      beat.mask = '0;
      for (int unsigned s = start; s < split; s++) beat.mask[s] = 1'b1;
      beat.last = last_decision && split == count;
      beats.push_back(beat);
      start = split;
    end
  endfunction

  // The whole job: rows and pieces of every pass, status and BEATS
  function automatic lvx_expect predict(lvx_job job);
    lvx_expect result;
    int unsigned lists;
    lvx_offsets clamped[LISTS];
    int unsigned parent_of[$];
    int unsigned position_of[$];
    int unsigned first_row;
    int unsigned decisions;
    int unsigned issued_rows;
    int unsigned issued_passes;

    result = new();
    lists = job.lists();
    result.order_error = job.order_fault;

    if (job.refused()) begin
      result.refused = 1;
      result.overflow = 1;
      result.order_error = 0;
      result.status = 32'(1 << STATUS_DONE) | 32'(1 << STATUS_OVERFLOW);
      result.beats_register = 0;
      return result;
    end

    // Clamp decreasing offsets
    // Queues are filled through a handle, because Verilator 5.046 loses pushes onto an indexed array element
    for (int unsigned i = 0; i < LISTS; i++) begin
      lvx_offsets sent;
      lvx_offsets kept;
      int unsigned top;
      kept = new();
      clamped[i] = kept;
      if (i >= lists) continue;
      sent = job.offsets[i];
      if (sent.values.size() != job.parents + 1)
        $fatal(1, "lvx_ref_pkg: job %s list %0d has %0d offsets for %0d parents", job.name, i, sent.values.size(), job.parents);
      top = sent.values[0];
      for (int unsigned j = 0; j <= job.parents; j++) begin
        if (sent.values[j] < top) result.offset_error = 1;
        else top = sent.values[j];
        kept.values.push_back(top);
      end
    end

    // Rows of the job, parents of count 0 left out
    for (int unsigned p = 0; p < job.parents; p++) begin
      int unsigned count;
      count = 0;
      for (int unsigned i = 0; i < lists; i++) begin
        lvx_offsets kept;
        kept = clamped[i];
        if (kept.values[p + 1] - kept.values[p] > count) count = kept.values[p + 1] - kept.values[p];
      end
      for (int unsigned q = 0; q < count; q++) begin
        parent_of.push_back(p);
        position_of.push_back(q);
      end
    end
    result.job_rows = parent_of.size();

    // Multi-pass limit: pass 0 ends at decision beat 512, later passes give nothing
    decisions = (result.job_rows + SLOTS - 1) / SLOTS;
    if (decisions == 0) decisions = 1;
    issued_rows = result.job_rows;
    issued_passes = job.passes;
    if (job.passes > 1 && decisions > RECORDS) begin
      result.overflow = 1;
      decisions = RECORDS;
      issued_rows = RECORDS * SLOTS;
      issued_passes = 1;
    end
    result.decisions = decisions;

    for (int unsigned pass = 0; pass < issued_passes; pass++) begin
      lvx_pass_expect expect_pass;
      expect_pass = new();
      for (int unsigned decision = 0; decision < decisions; decision++) begin
        bit gathers[SLOTS][LANES];
        int unsigned rows[SLOTS][LANES];
        int unsigned count;
        first_row = decision * SLOTS;
        count = (issued_rows > first_row) ? issued_rows - first_row : 0;
        if (count > SLOTS) count = SLOTS;
        for (int unsigned s = 0; s < SLOTS; s++)
          for (int unsigned k = 0; k < LANES; k++) begin
            gathers[s][k] = 0;
            rows[s][k] = 0;
          end

        for (int unsigned s = 0; s < count; s++) begin
          lvx_row_t row;
          int unsigned parent;
          int unsigned starts[LISTS];
          int unsigned lengths[LISTS];
          parent = parent_of[first_row + s];
          for (int unsigned i = 0; i < LISTS; i++) begin
            starts[i] = 0;
            lengths[i] = 0;
            if (i < lists) begin
              lvx_offsets kept;
              kept = clamped[i];
              starts[i] = kept.values[parent] - kept.values[0];
              lengths[i] = kept.values[parent + 1] - kept.values[parent];
            end
          end
          for (int unsigned k = 0; k < LANES; k++) begin
            lvx_lane_slot_t slot;
            slot = lane_slot(job, pass, k, parent, position_of[first_row + s], starts, lengths);
            row.data[k] = slot.data;
            row.nulls[k] = slot.is_null;
            gathers[s][k] = slot.gathers;
            rows[s][k] = slot.row;
          end
          expect_pass.rows.push_back(row);
        end

        if (count == 0) begin
          lvx_beat_t empty;
          empty.decision = decision;
          empty.mask = '0;
          empty.last = 1;
          expect_pass.beats.push_back(empty);
        end else begin
          split_beat(gathers, rows, decision, count, decision == decisions - 1, expect_pass.beats);
        end
      end
      if (pass == 0) result.pieces = expect_pass.beats.size();
      result.passes.push_back(expect_pass);
    end

    result.beats_register = (decisions > BEATS_MAX) ? BEATS_MAX : decisions;
    result.status = 32'(1 << STATUS_DONE);
    if (result.order_error) result.status |= 32'(1 << STATUS_ORDER_ERR);
    if (result.offset_error) result.status |= 32'(1 << STATUS_OFFSET_ERR);
    if (result.overflow) result.status |= 32'(1 << STATUS_OVERFLOW);
    return result;
  endfunction

endpackage
