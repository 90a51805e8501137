// Loei-LVX testbench: shared types, error count and job builders
package lvx_tb_pkg;
  import lvx_ref_pkg::*;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_PARENTS = 8'h08;
  localparam logic [7:0] ADDR_JOB = 8'h0C;
  localparam logic [7:0] ADDR_MODE0 = 8'h10;
  localparam logic [7:0] ADDR_MODE3 = 8'h1C;
  localparam logic [7:0] ADDR_BEATS = 8'h20;

  // One register transfer as the host saw it. core_reset: rst_n fell after
  // reg_req rose and before the host saw reg_ack. unsampled: that fall came
  // less than one reg_clk cycle after reg_req rose, so the transfer may be
  // cancelled or done once after the reset.
  typedef struct packed {
    logic [31:0] rdata;
    logic done;
    logic core_reset;
    logic raised_in_reset;
    logic unsampled;
  } lvx_access_t;

  int unsigned errors = 0;
  int unsigned error_limit = 12;

  function automatic void fail(string message);
    errors++;
    if (errors > error_limit) return;
    $display("ERROR at %0.3f ns: %s", $realtime / 1.0ns, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime / 1.0ns, message);
  endfunction

  // Xorshift generator, so a seed gives the same jobs in every simulator
  class lvx_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // One tile of one lane as the decoder sends it
  class lvx_tile;
    int unsigned job_index;
    int unsigned pass;
    int unsigned lane;
    int unsigned number;
    int unsigned first_row;
    int unsigned rows;
    int unsigned beats;
    lvx_column column;

    function new(int unsigned job_index, int unsigned pass, int unsigned lane, int unsigned number,
                 int unsigned column_rows, lvx_column column);
      this.job_index = job_index;
      this.pass = pass;
      this.lane = lane;
      this.number = number;
      this.column = column;
      first_row = number * TILE_ROWS;
      rows = column_rows - first_row;
      if (rows > TILE_ROWS) rows = TILE_ROWS;
      beats = (rows + 15) / 16;
    endfunction
  endclass

  // A lane's tiles in sending order
  class lvx_tile_queue;
    lvx_tile tiles[$];

    function new();
      tiles.delete();
    endfunction
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic [1:0] list;
    logic last;
    logic fault;
    logic final_beat;
    int unsigned job_index;
  } lvx_offset_beat_t;

  // Order faults: a dropped beat with the wrong list or a flipped off_last, sent before good beat 'position'
  typedef struct packed {
    int unsigned position;
    logic wrong_list;
  } lvx_order_fault_t;

  // Lane modes of one pass, lane 0 first
  function automatic logic [15:0] modes(int unsigned lane0, int unsigned lane1, int unsigned lane2, int unsigned lane3);
    return {4'(lane3), 4'(lane2), 4'(lane1), 4'(lane0)};
  endfunction

  function automatic lvx_job new_job(string name, int unsigned parents, int unsigned list_field, int unsigned passes);
    lvx_job job;
    job = new();
    job.name = name;
    job.parents = parents;
    job.list_field = list_field;
    job.passes = passes;
    return job;
  endfunction

  // Offsets of one list from its lengths, starting at base
  function automatic void set_lengths(lvx_job job, int unsigned list, int unsigned base, input int unsigned lengths[$]);
    lvx_offsets sent;
    int unsigned offset;
    if (lengths.size() != job.parents)
      $fatal(1, "set_lengths: job %s list %0d has %0d lengths for %0d parents", job.name, list, lengths.size(), job.parents);
    sent = new();
    offset = base;
    sent.values.push_back(offset);
    foreach (lengths[p]) begin
      offset += lengths[p];
      sent.values.push_back(offset);
    end
    job.offsets[list] = sent;
  endfunction

  // Random lengths for every configured list, each in [low, high], a parent empty with empty_percent
  function automatic void random_lengths(lvx_job job, lvx_random random, int unsigned low, int unsigned high,
                                         int unsigned empty_percent);
    for (int unsigned i = 0; i < job.lists(); i++) begin
      int unsigned lengths[$];
      for (int unsigned p = 0; p < job.parents; p++)
        lengths.push_back(random.chance(empty_percent) ? 0 : random.range(low, high));
      set_lengths(job, i, random.chance(50) ? 0 : random.range(1, 5000), lengths);
    end
  endfunction

  // Columns for every lane that takes tiles, valid_percent of rows valid
  function automatic void fill_columns(lvx_job job, lvx_random random, int unsigned valid_percent);
    for (int unsigned pass = 0; pass < job.passes; pass++)
      for (int unsigned lane = 0; lane < LANES; lane++) begin
        lvx_column column;
        column = job.columns[pass][lane];
        column.data.delete();
        column.valid.delete();
        // The low bits name the pass, lane and row, which makes traces readable
        for (int unsigned r = 0; r < job.column_rows(pass, lane); r++) begin
          column.data.push_back({48'(random.next() >> 16), 2'(pass), 2'(lane), 12'(r)});
          column.valid.push_back(random.chance(valid_percent));
        end
      end
  endfunction

  // The job's offset beats in sending order, with padding and faults
  function automatic void offset_beats(lvx_job job, int unsigned job_index, lvx_random random,
                                       const ref lvx_order_fault_t faults[$], ref lvx_offset_beat_t beats[$]);
    int unsigned groups;
    int unsigned good;
    int unsigned fault_index;
    lvx_offset_beat_t beat;

    if (job.refused()) return;
    groups = (job.parents + 1 + 7) / 8;
    good = 0;
    fault_index = 0;
    for (int unsigned g = 0; g < groups; g++)
      for (int unsigned i = 0; i < job.lists(); i++) begin
        while (fault_index < faults.size() && faults[fault_index].position == good) begin
          beat.data = {random.next(), random.next(), random.next(), random.next()};
          beat.list = 2'(i);
          beat.last = (g == groups - 1);
          if (faults[fault_index].wrong_list) beat.list = 2'(i + 1 + random.below(2));
          else beat.last = !beat.last;
          beat.fault = 1;
          beat.final_beat = 0;
          beat.job_index = job_index;
          beats.push_back(beat);
          fault_index++;
        end
        for (int unsigned j = 0; j < 8; j++) begin
          lvx_offsets sent;
          int unsigned index;
          sent = job.offsets[i];
          index = 8 * g + j;
          beat.data[32*j +: 32] = (index <= job.parents) ? sent.values[index] : 32'(random.next());
        end
        beat.list = 2'(i);
        beat.last = (g == groups - 1);
        beat.fault = 0;
        beat.final_beat = (g == groups - 1) && (i == job.lists() - 1);
        beat.job_index = job_index;
        beats.push_back(beat);
        good++;
      end
    if (fault_index != faults.size())
      $fatal(1, "offset_beats: job %s has a fault past its last beat", job.name);
  endfunction

endpackage
