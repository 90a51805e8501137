// Row checker: every beat against the reference model, in order
module lvx_row_checker
  import lvx_ref_pkg::*;
  import lvx_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          row_valid,
  input  logic [7:0]    row_mask,
  input  logic [2047:0] row_data,
  input  logic [31:0]   row_null,
  input  logic          row_last,
  input  logic [1:0]    row_pass
);

  typedef struct {
    lvx_expect expected;
    int unsigned job_index;
    string name;
  } lvx_pending_t;

  lvx_pending_t pending[$];
  int unsigned started_limit;
  bit finished[int unsigned];
  bit checks_on;
  bit trace;

  // Position inside the current job
  int unsigned pass;
  int unsigned beat;

  // Rate figures of the last finished job
  int unsigned cycle;
  int unsigned job_first_cycle;
  int unsigned job_last_cycle;
  int unsigned job_rows_seen;
  int unsigned job_beats_seen;
  int unsigned last_rows;
  int unsigned last_beats;
  int unsigned last_cycles;
  int unsigned beats_total;
  int unsigned rows_total;

  // First and last beat of each pass, of the job in progress and of the last finished job
  int unsigned pass_first_cycle[PASSES];
  int unsigned pass_last_cycle[PASSES];
  int unsigned last_pass_first[PASSES];
  int unsigned last_pass_last[PASSES];

  initial begin
    started_limit = 0;
    checks_on = 0;
    trace = $test$plusargs("trace");
    pass = 0;
    beat = 0;
    cycle = 0;
    job_first_cycle = 0;
    job_last_cycle = 0;
    job_rows_seen = 0;
    job_beats_seen = 0;
    last_rows = 0;
    last_beats = 0;
    last_cycles = 0;
    beats_total = 0;
    rows_total = 0;
  end

  function automatic void add(lvx_expect expected, int unsigned job_index, string name);
    lvx_pending_t entry;
    entry.expected = expected;
    entry.job_index = job_index;
    entry.name = name;
    if (expected.passes.size() == 0) finished[job_index] = 1;
    else pending.push_back(entry);
  endfunction

  function automatic void job_started(int unsigned job_index);
    started_limit = job_index + 1;
  endfunction

  function automatic bit done(int unsigned job_index);
    return finished.exists(job_index);
  endfunction

  always @(negedge rst_n) begin
    pending.delete();
    pass = 0;
    beat = 0;
    job_rows_seen = 0;
    job_beats_seen = 0;
  end

  function automatic void check_idle_slots(logic [7:0] mask, string where);
    for (int unsigned s = 0; s < SLOTS; s++)
      if (!mask[s])
        for (int unsigned c = 0; c < LANES; c++)
          if (row_data[512*c + 64*s +: 64] !== '0 || row_null[8*c + s] !== 1'b1) begin
            fail($sformatf("%s: slot %0d column %0d has data 0x%016h null %b, expected data 0 and null 1",
                           where, s, c, row_data[512*c + 64*s +: 64], row_null[8*c + s]));
            return;
          end
  endfunction

  function automatic void check_beat();
    lvx_pending_t entry;
    lvx_pass_expect expected_pass;
    lvx_beat_t expected_beat;
    string where;

    if (pending.size() == 0 || pending[0].job_index >= started_limit) begin
      fail($sformatf("a beat arrived with no job running (mask %b last %b pass %0d)", row_mask, row_last, row_pass));
      return;
    end
    entry = pending[0];
    expected_pass = entry.expected.passes[pass];
    expected_beat = expected_pass.beats[beat];
    where = $sformatf("job %0d (%s) pass %0d beat %0d", entry.job_index, entry.name, pass, beat);
    if (trace) begin
      string line;
      line = $sformatf("TRACE %s at cycle %0d: mask %b last %b pass %0d, expected mask %b last %b decision %0d:", where,
                       cycle, row_mask, row_last, row_pass, expected_beat.mask, expected_beat.last, expected_beat.decision);
      for (int unsigned s = 0; s < SLOTS; s++) begin
        line = {line, $sformatf(" |")};
        for (int unsigned c = 0; c < LANES; c++)
          line = {line, row_null[8*c + s] ? " -" : $sformatf(" %0h", row_data[512*c + 64*s +: 16])};
      end
      $display("%s", line);
    end

    if (job_beats_seen == 0) job_first_cycle = cycle;
    job_last_cycle = cycle;
    if (beat == 0) pass_first_cycle[pass] = cycle;
    pass_last_cycle[pass] = cycle;
    job_beats_seen++;
    beats_total++;

    if (row_pass !== 2'(pass))
      fail($sformatf("%s: row_pass is %0d", where, row_pass));
    if (row_mask !== expected_beat.mask)
      fail($sformatf("%s: row_mask is %b, expected %b (decision beat %0d)", where, row_mask, expected_beat.mask,
                     expected_beat.decision));
    if (row_last !== expected_beat.last)
      fail($sformatf("%s: row_last is %b, expected %b", where, row_last, expected_beat.last));

    for (int unsigned s = 0; s < SLOTS; s++)
      if (row_mask[s]) begin
        int unsigned index;
        lvx_row_t row;
        index = expected_beat.decision * SLOTS + s;
        if (index >= expected_pass.rows.size()) begin
          fail($sformatf("%s: slot %0d carries row %0d, but the pass has %0d rows", where, s, index, expected_pass.rows.size()));
          continue;
        end
        row = expected_pass.rows[index];
        job_rows_seen++;
        rows_total++;
        for (int unsigned c = 0; c < LANES; c++)
          if (row_data[512*c + 64*s +: 64] !== row.data[c] || row_null[8*c + s] !== row.nulls[c])
            fail($sformatf("%s: row %0d slot %0d column %0d is 0x%016h null %b, expected 0x%016h null %b",
                           where, index, s, c, row_data[512*c + 64*s +: 64], row_null[8*c + s], row.data[c], row.nulls[c]));
      end
    check_idle_slots(row_mask, where);

    beat++;
    if (beat == expected_pass.beats.size()) begin
      beat = 0;
      pass++;
      if (pass == entry.expected.passes.size()) begin
        pass = 0;
        finished[entry.job_index] = 1;
        last_rows = job_rows_seen;
        last_beats = job_beats_seen;
        last_cycles = job_last_cycle - job_first_cycle + 1;
        last_pass_first = pass_first_cycle;
        last_pass_last = pass_last_cycle;
        job_rows_seen = 0;
        job_beats_seen = 0;
        void'(pending.pop_front());
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n && checks_on) begin
      if (row_valid === 1'b1) check_beat();
      else if (row_valid !== 1'b0) fail($sformatf("row_valid is %b", row_valid));
      else check_idle_slots(8'h00, "no beat");
    end
  end

endmodule
