// Hand-worked cases for the reference model, run before any job
package lvx_model_check_pkg;
  import lvx_ref_pkg::*;
  import lvx_tb_pkg::*;

  function automatic lvx_job sized_job(string name, int unsigned list_field, int unsigned passes,
                                       input int unsigned lengths[$], input int unsigned lengths1[$]);
    lvx_job job;
    job = new_job(name, lengths.size(), list_field, passes);
    set_lengths(job, 0, 0, lengths);
    if (job.lists() > 1) set_lengths(job, 1, 0, lengths1);
    return job;
  endfunction

  // Column c of every gathered row holds 1000 * (c + 1) + row, all valid
  function automatic void counting_columns(lvx_job job);
    for (int unsigned pass = 0; pass < job.passes; pass++)
      for (int unsigned lane = 0; lane < LANES; lane++) begin
        lvx_column column;
        column = job.columns[pass][lane];
        for (int unsigned r = 0; r < job.column_rows(pass, lane); r++) begin
          int unsigned value;
          value = 1000 * (lane + 1) + r;
          column.data.push_back(64'(value));
          column.valid.push_back(1'b1);
        end
      end
  endfunction

  function automatic void expect_masks(string name, lvx_expect result, int unsigned pass, input logic [7:0] masks[$]);
    lvx_pass_expect expected;
    if (pass >= result.passes.size()) begin
      fail($sformatf("model check %s: pass %0d missing", name, pass));
      return;
    end
    expected = result.passes[pass];
    if (expected.beats.size() != masks.size()) begin
      fail($sformatf("model check %s: %0d pieces, expected %0d", name, expected.beats.size(), masks.size()));
      return;
    end
    foreach (masks[i]) begin
      if (expected.beats[i].mask !== masks[i])
        fail($sformatf("model check %s: piece %0d mask %b, expected %b", name, i, expected.beats[i].mask, masks[i]));
      if (expected.beats[i].last !== (i == masks.size() - 1))
        fail($sformatf("model check %s: piece %0d last %b", name, i, expected.beats[i].last));
    end
  endfunction

  function automatic void expect_status(string name, lvx_expect result, logic [31:0] status, int unsigned beats,
                                        int unsigned passes);
    if (result.status !== status)
      fail($sformatf("model check %s: status 0x%08h, expected 0x%08h", name, result.status, status));
    if (result.beats_register != beats)
      fail($sformatf("model check %s: BEATS %0d, expected %0d", name, result.beats_register, beats));
    if (result.passes.size() != passes)
      fail($sformatf("model check %s: %0d passes give beats, expected %0d", name, result.passes.size(), passes));
  endfunction

  function automatic void expect_cell(string name, lvx_expect result, int unsigned row, int unsigned column,
                                      logic [63:0] data, bit is_null);
    lvx_pass_expect expected;
    expected = result.passes[0];
    if (expected.rows[row].data[column] !== data || expected.rows[row].nulls[column] !== is_null)
      fail($sformatf("model check %s: row %0d column %0d is 0x%0h null %b, expected 0x%0h null %b", name, row, column,
                     expected.rows[row].data[column], expected.rows[row].nulls[column], data, is_null));
  endfunction

  function automatic void run();
    lvx_job job;
    lvx_expect result;
    lvx_offsets offsets;
    int unsigned lengths[$];
    int unsigned lengths1[$];
    int unsigned errors_before;

    errors_before = errors;

    // Values of each mode: parents of lengths (2, 1), list 0 from offset 10
    lengths = {2, 1};
    job = sized_job("values", 1, 1, lengths, lengths1);
    offsets = job.offsets[0];
    offsets.values = {10, 12, 13};
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, 11);
    counting_columns(job);
    result = predict(job);
    expect_status("values", result, 32'h2, 1, 1);
    expect_masks("values", result, 0, '{8'h07});
    expect_cell("values", result, 1, 0, 1000, 0);
    expect_cell("values", result, 2, 0, 1001, 0);
    expect_cell("values", result, 0, 1, 2000, 0);
    expect_cell("values", result, 2, 1, 2002, 0);
    expect_cell("values", result, 1, 2, 1, 0);
    expect_cell("values", result, 2, 2, 0, 0);
    expect_cell("values", result, 2, 3, 0, 1);

    // Null validity bits and the shorter list padded with nulls
    lengths = {1, 3};
    lengths1 = {2, 0};
    job = sized_job("nulls", 2, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_CHILD2, MODE_PARENT);
    counting_columns(job);
    begin
      lvx_column column;
      column = job.columns[0][0];
      column.valid[2] = 0;
      column.data[2] = 64'hBAD;
    end
    result = predict(job);
    expect_masks("nulls", result, 0, '{8'h1F});
    expect_cell("nulls", result, 1, 0, 0, 1);
    expect_cell("nulls", result, 1, 1, 2001, 0);
    expect_cell("nulls", result, 2, 1, 0, 1);
    expect_cell("nulls", result, 2, 0, 1001, 0);
    expect_cell("nulls", result, 3, 0, 0, 1);
    expect_cell("nulls", result, 4, 0, 1003, 0);
    expect_cell("nulls", result, 0, 2, 0, 1);
    expect_cell("nulls", result, 4, 3, 4001, 0);

    // No parents: one empty beat
    lengths = {};
    job = sized_job("empty", 1, 1, lengths, lengths1);
    result = predict(job);
    expect_status("empty", result, 32'h2, 1, 1);
    expect_masks("empty", result, 0, '{8'h00});

    // DR-04: null rows of CHILD0 read no bank, so nothing splits
    lengths = {2, 4};
    lengths1 = {12, 4};
    job = sized_job("dr04", 2, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_POSITION);
    counting_columns(job);
    result = predict(job);
    expect_masks("dr04", result, 0, '{8'hFF, 8'hFF});
    expect_cell("dr04", result, 12, 0, 1002, 0);
    expect_cell("dr04", result, 11, 0, 0, 1);

    // Parents 0, 8, 16, ... of one row: eight pieces a beat
    lengths = {};
    for (int unsigned p = 0; p < 128; p++) lengths.push_back(p % 8 == 0 ? 1 : 0);
    job = sized_job("split8", 1, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_masks("split8", result, 0, '{1, 2, 4, 8, 16, 32, 64, 128, 1, 2, 4, 8, 16, 32, 64, 128});
    expect_status("split8", result, 32'h2, 2, 1);

    // A beat over tiles 0, 1 and 2 splits before tile 2
    lengths = {};
    for (int unsigned p = 0; p < 1203; p++) lengths.push_back(p == 0 || p == 601 ? 1 : p == 1202 ? 6 : 0);
    job = sized_job("three-tiles", 1, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_masks("three-tiles", result, 0, '{8'h03, 8'hFC});
    if (job.tiles(0, 0) != 3) fail("model check three-tiles: lane 0 should take 3 tiles");

    // Rows 0, 600, 1,100, 1,101 and 1,199 of lane 0. Row 600 clashes with row 0
    // in bank 0, so the first piece is slot 0. The rest starts in tile 1, tile 2
    // is the one after, and banks 4, 5 and 7 are free, so it is one piece.
    lengths = {};
    for (int unsigned p = 0; p < 1200; p++) lengths.push_back(p inside {0, 600, 1100, 1101, 1199} ? 1 : 0);
    job = sized_job("split-rest", 1, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_masks("split-rest", result, 0, '{8'h01, 8'h1E});
    expect_cell("split-rest", result, 1, 0, 1600, 0);
    expect_cell("split-rest", result, 4, 0, 2199, 0);
    expect_cell("split-rest", result, 4, 1, 0, 0);

    lengths = {};
    for (int unsigned p = 0; p < 1100; p++) lengths.push_back(p == 0 ? 1 : p == 1024 ? 7 : 0);
    job = sized_job("rows-0-1024", 1, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_NONE, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_masks("rows-0-1024", result, 0, '{8'h01, 8'hFE});

    // DR-11: offsets 0, 600, 100, 700 give lengths 600, 0 and 100
    lengths = {600, 0, 100};
    job = sized_job("dr11", 1, 2, lengths, lengths1);
    offsets = job.offsets[0];
    offsets.values[2] = 100;
    job.modes[0] = modes(MODE_CHILD0, MODE_NONE, MODE_NONE, MODE_NONE);
    job.modes[1] = modes(MODE_PARENT, MODE_NONE, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_status("dr11", result, 32'hA, 88, 2);
    expect_cell("dr11", result, 600, 0, 1600, 0);
    if (job.tiles(0, 0) != 2) fail("model check dr11: lane 0 should take 2 tiles");

    // DR-10: 1,000 parents of 8 rows in two passes stop at beat 512
    lengths = {};
    for (int unsigned p = 0; p < 1000; p++) lengths.push_back(8);
    job = sized_job("overflow", 1, 2, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_NONE, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_status("overflow", result, 32'h12, 512, 1);
    if (result.passes.size() == 1 && (result.passes[0].beats.size() != 512 || !result.passes[0].beats[511].last))
      fail("model check overflow: pass 0 should end on beat 512");

    // Exactly 512 beats in pass 0 is within the limit
    lengths = {};
    for (int unsigned p = 0; p < 512; p++) lengths.push_back(8);
    job = sized_job("max-beats", 1, 2, lengths, lengths1);
    result = predict(job);
    expect_status("max-beats", result, 32'h2, 512, 2);

    // A multi-pass job over 1,023 parents is refused
    lengths = {};
    for (int unsigned p = 0; p < 1024; p++) lengths.push_back(1);
    job = sized_job("refused", 1, 2, lengths, lengths1);
    job.modes[0] = modes(MODE_PARENT, MODE_NONE, MODE_NONE, MODE_NONE);
    result = predict(job);
    expect_status("refused", result, 32'h12, 0, 0);
    if (job.tiles(0, 0) != 0) fail("model check refused: no tiles expected");

    // A list count of 0 acts as 1, and CHILD1 then acts as NONE
    lengths = {3};
    job = sized_job("lists-0", 0, 1, lengths, lengths1);
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD0, MODE_NONE, MODE_NONE);
    counting_columns(job);
    result = predict(job);
    expect_cell("lists-0", result, 2, 0, 0, 1);
    expect_cell("lists-0", result, 2, 1, 2002, 0);

    if (errors == errors_before) note("reference model agrees with the hand-worked cases");
  endfunction

endpackage
