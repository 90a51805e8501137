// Loei-LVX top-level testbench
module lvx_tb;
  import lvx_ref_pkg::*;
  import lvx_tb_pkg::*;

  logic          clk;
  logic          reg_clk;
  logic          rst_n;
  logic          reg_rst_n;
  logic          scan_en;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          off_valid;
  logic          off_ready;
  logic [255:0]  off_data;
  logic [1:0]    off_list;
  logic          off_last;
  logic          ld_tvalid;
  logic          ld_tready;
  logic [1023:0] ld_tdata;
  logic [15:0]   ld_tuser;
  logic [1:0]    ld_tdest;
  logic          ld_tlast;
  logic [3:0]    ld_want;
  logic          row_valid;
  logic [7:0]    row_mask;
  logic [2047:0] row_data;
  logic [31:0]   row_null;
  logic          row_last;
  logic [1:0]    row_pass;
  logic          row_stop;

  lvx_clock_gen u_clocks (
    .clk     (clk),
    .reg_clk (reg_clk)
  );

  lvx_top dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .off_valid (off_valid),
    .off_ready (off_ready),
    .off_data  (off_data),
    .off_list  (off_list),
    .off_last  (off_last),
    .ld_tvalid (ld_tvalid),
    .ld_tready (ld_tready),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .ld_tdest  (ld_tdest),
    .ld_tlast  (ld_tlast),
    .ld_want   (ld_want),
    .row_valid (row_valid),
    .row_mask  (row_mask),
    .row_data  (row_data),
    .row_null  (row_null),
    .row_last  (row_last),
    .row_pass  (row_pass),
    .row_stop  (row_stop)
  );

  lvx_reg_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  lvx_offset_sender u_offsets (
    .clk       (clk),
    .rst_n     (rst_n),
    .off_valid (off_valid),
    .off_ready (off_ready),
    .off_data  (off_data),
    .off_list  (off_list),
    .off_last  (off_last)
  );

  // Cycles since the last beat, for a decoder that holds back a tile end
  always @(posedge clk) u_decoder.quiet_cycles = row_valid === 1'b1 ? 0 : u_decoder.quiet_cycles + 1;

  lvx_column_decoder u_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_tvalid (ld_tvalid),
    .ld_tready (ld_tready),
    .ld_tdata  (ld_tdata),
    .ld_tuser  (ld_tuser),
    .ld_tdest  (ld_tdest),
    .ld_tlast  (ld_tlast),
    .ld_want   (ld_want)
  );

  lvx_row_writer u_writer (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_valid (row_valid),
    .off_valid (off_valid),
    .off_ready (off_ready),
    .row_stop  (row_stop)
  );

  lvx_row_checker u_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_valid (row_valid),
    .row_mask  (row_mask),
    .row_data  (row_data),
    .row_null  (row_null),
    .row_last  (row_last),
    .row_pass  (row_pass)
  );

  // Run control
  string test;
  int unsigned seed;
  lvx_random random;
  bit checks_on;

  // Both resets fall 200 ps after time 0, so that the synchronizers'
  // asynchronous clear sees an edge whatever state the flops start in
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    checks_on = 0;
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
    random = new(64'(seed));
    #(0.2ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Port outputs through a core reset. They must be 0, with row_data 0 and
  // row_null set, from just after rst_n falls until the core has left reset,
  // which is at the earliest the second clk edge after rst_n rises. reg_ack
  // waits for the core as well.
  int unsigned core_high_edges;
  bit core_reset_seen;

  initial begin
    core_high_edges = 0;
    core_reset_seen = 0;
  end

  // Nothing is judged before the first fall of rst_n, since a run may start
  // every flop at a random value
  function automatic void check_outputs_in_reset(string when);
    if (!core_reset_seen || $realtime == 0) return;
    if (off_ready !== 1'b0) fail($sformatf("off_ready is %b %s", off_ready, when));
    if (ld_tready !== 1'b0) fail($sformatf("ld_tready is %b %s", ld_tready, when));
    if (ld_want !== 4'b0) fail($sformatf("ld_want is %b %s", ld_want, when));
    if (row_valid !== 1'b0) fail($sformatf("row_valid is %b %s", row_valid, when));
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b %s", reg_ack, when));
    if (row_null !== '1) fail($sformatf("row_null is %h %s, expected all ones", row_null, when));
    for (int unsigned word = 0; word < 32; word++)
      if (row_data[64*word +: 64] !== '0) begin
        fail($sformatf("row_data word %0d is %h %s, expected 0", word, row_data[64*word +: 64], when));
        break;
      end
  endfunction

  always @(negedge rst_n) begin
    core_reset_seen = 1;
    #(5ps);
    check_outputs_in_reset("just after rst_n fell");
  end

  // Rising edges see the value of the cycle before, falling edges the value just set
  always @(posedge clk) begin
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    if (core_high_edges <= 2)
      check_outputs_in_reset(rst_n ? "at a clk edge while the core leaves reset" : "at a clk edge in core reset");
  end

  always @(negedge clk)
    if (core_high_edges <= 1)
      check_outputs_in_reset(rst_n ? "after a clk edge while the core leaves reset" : "after a clk edge in core reset");

  // Watchdog
  initial begin
    real limit_us;
    #(1.0ns);
    if (!$value$plusargs("time_limit_us=%f", limit_us)) limit_us = 200.0;
    /* verilator lint_off ZERODLY */
    #(limit_us * 1.0us);
    /* verilator lint_on ZERODLY */
    $display("ERROR at %0.3f ns: watchdog, test %s has run %0.1f us", $realtime / 1.0ns, test, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  function automatic void set_checks(bit on);
    checks_on = on;
    u_host.checks_on = on;
    u_offsets.checks_on = on;
    u_decoder.checks_on = on;
    u_writer.checks_on = on;
    u_checker.checks_on = on;
  endfunction

  // Register shadow: what the registers hold after the writes made so far
  logic [31:0] shadow[64];

  function automatic void shadow_reset();
    foreach (shadow[i]) shadow[i] = '0;
    shadow[ADDR_JOB[7:2]] = 32'h1;
  endfunction

  task automatic set_register(logic [7:0] address, logic [31:0] value);
    if (shadow[address[7:2]] !== value) begin
      u_host.write(address, value);
      shadow[address[7:2]] = value;
    end
  endtask

  task automatic configure(lvx_job job);
    set_register(ADDR_PARENTS, job.parents);
    set_register(ADDR_JOB, 32'(((job.passes - 1) << 4) | job.list_field));
    for (int unsigned p = 0; p < job.passes; p++) set_register(ADDR_MODE0 + 8'(4 * p), 32'(job.modes[p]));
  endtask

  task automatic reset_core(real length_ns);
    rst_n = 1'b0;
    /* verilator lint_off ZERODLY */
    #(length_ns * 1.0ns);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic reset_register_port(real length_ns);
    reg_rst_n = 1'b0;
    /* verilator lint_off ZERODLY */
    #(length_ns * 1.0ns);
    /* verilator lint_on ZERODLY */
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_clk(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg_clk(int unsigned cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // A job on its way through the bench
  class lvx_launch;
    lvx_job job;
    lvx_expect expected;
    int unsigned index;
  endclass

  int unsigned job_count;

  initial job_count = 0;

  function automatic lvx_launch queue_job(lvx_job job, const ref lvx_order_fault_t faults[$]);
    lvx_launch launch;
    launch = new();
    job.order_fault = faults.size() > 0;
    launch.job = job;
    launch.expected = predict(job);
    launch.index = job_count++;
    u_checker.add(launch.expected, launch.index, job.name);
    u_offsets.add(job, launch.index, faults);
    u_decoder.add(job, launch.index);
    return launch;
  endfunction

  function automatic lvx_launch queue_plain(lvx_job job);
    lvx_order_fault_t none[$];
    return queue_job(job, none);
  endfunction

  task automatic start_job(lvx_launch launch);
    u_checker.job_started(launch.index);
    u_decoder.job_started(launch.index);
    u_offsets.job_started(launch.index, !launch.expected.refused);
    u_host.write(ADDR_CTRL, 32'h1);
  endtask

  // Poll STATUS until the job is done, then check STATUS and BEATS
  task automatic wait_job(lvx_launch launch);
    logic [31:0] status;
    logic [31:0] beats;
    logic [31:0] error_bits;
    real started_ns;
    real limit_ns;
    string where;

    where = $sformatf("job %0d (%s)", launch.index, launch.job.name);
    error_bits = launch.expected.status & 32'h1C;
    started_ns = $realtime / 1.0ns;
    limit_ns = 20000.0 + 2.0 * real'(launch.expected.job_rows);
    forever begin
      u_host.read(ADDR_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1) break;
      if (status[STATUS_DONE] !== 1'b0)
        fail($sformatf("%s: STATUS 0x%08h has BUSY and DONE", where, status));
      if ((status & ~32'h1 & ~error_bits) !== 32'h0)
        fail($sformatf("%s: STATUS 0x%08h while busy, expected error bits 0x%08h at most", where, status, error_bits));
      if ($realtime / 1.0ns - started_ns > limit_ns) begin
        fail($sformatf("%s: still BUSY after %0.0f ns (rows done %0d, offsets done %0d, tiles done %0d)", where,
                       $realtime / 1.0ns - started_ns, u_checker.done(launch.index), u_offsets.done(launch.index),
                       u_decoder.done(launch.index)));
        return;
      end
    end

    // DONE may be read a few cycles before the last rows reach the pins
    if (!u_offsets.done(launch.index))
      fail($sformatf("%s: DONE before all offsets were taken", where));
    if (!u_decoder.done(launch.index))
      fail($sformatf("%s: DONE before all tiles were taken", where));
    for (int unsigned i = 0; i < 32 && !u_checker.done(launch.index); i++) @(posedge clk);
    if (!u_checker.done(launch.index))
      fail($sformatf("%s: DONE before the last beat", where));
    if (status !== launch.expected.status)
      fail($sformatf("%s: STATUS is 0x%08h, expected 0x%08h", where, status, launch.expected.status));
    u_host.read(ADDR_BEATS, beats);
    if (beats !== launch.expected.beats_register)
      fail($sformatf("%s: BEATS is %0d, expected %0d (%0d pieces in pass 0)", where, beats,
                     launch.expected.beats_register, launch.expected.pieces));
  endtask

  task automatic run_job(lvx_job job);
    lvx_launch launch;
    run_kept(job, launch);
  endtask

  // The same, giving back the launch for checks on the job's figures
  task automatic run_kept(lvx_job job, output lvx_launch launch);
    launch = queue_plain(job);
    configure(job);
    start_job(launch);
    wait_job(launch);
  endtask

  // Each job is programmed while the one before it runs
  task automatic run_back_to_back(lvx_job jobs[$]);
    lvx_launch previous;
    lvx_launch launch;
    previous = null;
    foreach (jobs[i]) begin
      launch = queue_plain(jobs[i]);
      configure(jobs[i]);
      if (previous != null) wait_job(previous);
      start_job(launch);
      previous = launch;
    end
    if (previous != null) wait_job(previous);
  endtask

  function automatic void summary(lvx_job job);
    int unsigned rows;
    rows = job.job_rows();
    note($sformatf("job %s: %0d parents, %0d lists, %0d passes, %0d rows, %0d beats", job.name, job.parents,
                   job.lists(), job.passes, rows, (rows + SLOTS - 1) / SLOTS));
  endfunction

  // Cycles from the first to the last beat of one pass of the last finished job
  function automatic int unsigned pass_cycles(int unsigned pass);
    return u_checker.last_pass_last[pass] - u_checker.last_pass_first[pass] + 1;
  endfunction

  // Jobs

  function automatic lvx_job job_from_lengths(string name, int unsigned list_field, int unsigned passes,
                                              input int unsigned lengths[$], int unsigned base);
    lvx_job job;
    job = new_job(name, lengths.size(), list_field, passes);
    for (int unsigned i = 0; i < job.lists(); i++) set_lengths(job, i, base + 100 * i, lengths);
    return job;
  endfunction

  function automatic lvx_job random_shape(string name, int unsigned parents, int unsigned list_field, int unsigned passes,
                                          int unsigned low, int unsigned high, int unsigned empty_percent);
    lvx_job job;
    job = new_job(name, parents, list_field, passes);
    random_lengths(job, random, low, high, empty_percent);
    return job;
  endfunction

  // Register file

  task automatic check_reset_values(string what);
    u_host.read_expect(ADDR_CTRL, 32'h0, what);
    u_host.read_expect(ADDR_STATUS, 32'h0, what);
    u_host.read_expect(ADDR_PARENTS, 32'h0, what);
    u_host.read_expect(ADDR_JOB, 32'h1, what);
    for (int unsigned p = 0; p < PASSES; p++) u_host.read_expect(ADDR_MODE0 + 8'(4 * p), 32'h0, what);
    u_host.read_expect(ADDR_BEATS, 32'h0, what);
  endtask

  task automatic check_register_fields();
    u_host.write(ADDR_PARENTS, 32'hFFFF_FFFF);
    u_host.write(ADDR_JOB, 32'hFFFF_FFFF);
    for (int unsigned p = 0; p < PASSES; p++) u_host.write(ADDR_MODE0 + 8'(4 * p), 32'hFFFF_FFFF ^ 32'(p << 8));
    u_host.write(ADDR_CTRL, 32'hFFFF_FFFE);
    u_host.write(ADDR_STATUS, 32'hFFFF_FFFF);
    u_host.write(ADDR_BEATS, 32'hFFFF_FFFF);
    u_host.write(8'h24, 32'hFFFF_FFFF);
    u_host.write(8'hFC, 32'hFFFF_FFFF);
    u_host.read_expect(ADDR_PARENTS, 32'h0000_FFFF, "PARENTS field");
    u_host.read_expect(ADDR_JOB, 32'h0000_0033, "JOB fields");
    for (int unsigned p = 0; p < PASSES; p++)
      u_host.read_expect(ADDR_MODE0 + 8'(4 * p), 32'h0000_FFFF ^ 32'(p << 8), "MODE field");
    u_host.read_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
    u_host.read_expect(ADDR_STATUS, 32'h0, "STATUS is read-only");
    u_host.read_expect(ADDR_BEATS, 32'h0, "BEATS is read-only");
    u_host.read_expect(8'h24, 32'h0, "unlisted address");
    u_host.read_expect(8'h40, 32'h0, "unlisted address");
    u_host.read_expect(8'hFC, 32'h0, "unlisted address");
    u_host.write(ADDR_PARENTS, 32'h0000_5A5A);
    u_host.write(ADDR_JOB, 32'h0000_0022);
    u_host.read_expect(ADDR_PARENTS, 32'h0000_5A5A, "PARENTS");
    u_host.read_expect(ADDR_JOB, 32'h0000_0022, "JOB");
    shadow[ADDR_PARENTS[7:2]] = 32'h5A5A;
    shadow[ADDR_JOB[7:2]] = 32'h22;
    for (int unsigned p = 0; p < PASSES; p++) shadow[6'(ADDR_MODE0 >> 2) + 6'(p)] = 32'h0000_FFFF ^ 32'(p << 8);
    u_host.read_expect(ADDR_STATUS, 32'h0, "STATUS before any job");
  endtask

  // basic: every lane mode, one to three lists, DR-01 back to back

  task automatic test_basic();
    lvx_job jobs[$];
    lvx_job job;
    int unsigned lengths[$];
    int unsigned lengths1[$];
    int unsigned lengths2[$];

    check_reset_values("reset value");
    check_register_fields();

    // DR-01: 0, 1, 8 and 16 parents back to back, 8 parents of lengths 1 to 8
    lengths = {};
    job = job_from_lengths("dr01-n0", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_NONE);
    jobs.push_back(job);
    lengths = {3};
    job = job_from_lengths("dr01-n1", 1, 1, lengths, 7);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_CHILD0);
    jobs.push_back(job);
    lengths = {1, 2, 3, 4, 5, 6, 7, 8};
    job = job_from_lengths("dr01-n8", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_PARENT);
    jobs.push_back(job);
    lengths = {2, 0, 1, 9, 3, 0, 0, 4, 8, 1, 1, 2, 6, 0, 5, 3};
    job = job_from_lengths("dr01-n16", 1, 1, lengths, 40);
    job.modes[0] = modes(MODE_POSITION, MODE_CHILD0, MODE_PARENT, MODE_CHILD0);
    jobs.push_back(job);
    foreach (jobs[i]) fill_columns(jobs[i], random, 70);
    run_back_to_back(jobs);

    // Three lists zipped, shorter lists padded with nulls
    jobs = {};
    job = new_job("zip3", 60, 3, 1);
    lengths = {};
    lengths1 = {};
    lengths2 = {};
    for (int unsigned p = 0; p < 60; p++) begin
      lengths.push_back(random.range(0, 5));
      lengths1.push_back(random.chance(20) ? 0 : random.range(0, 11));
      lengths2.push_back(random.range(0, 3));
    end
    set_lengths(job, 0, 12, lengths);
    set_lengths(job, 1, 0, lengths1);
    set_lengths(job, 2, 1000, lengths2);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_CHILD2, MODE_POSITION);
    jobs.push_back(job);

    job = new_job("zip2-parent", 45, 2, 1);
    set_lengths(job, 0, 3, lengths1[0:44]);
    set_lengths(job, 1, 77, lengths[0:44]);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD1, MODE_CHILD0, MODE_NONE);
    jobs.push_back(job);

    // Codes 6 to 15 and a CHILD of an unconfigured list act as NONE
    job = new_job("none-codes", 30, 2, 1);
    set_lengths(job, 0, 0, lengths[10:39]);
    set_lengths(job, 1, 5, lengths2[10:39]);
    job.modes[0] = modes(7, MODE_CHILD0, 15, MODE_CHILD2);
    jobs.push_back(job);

    // A list count of 0 acts as 1
    job = new_job("lists-0", 25, 0, 1);
    set_lengths(job, 0, 9, lengths[20:44]);
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    job = new_job("one-list", 33, 1, 1);
    set_lengths(job, 0, 0, lengths1[0:32]);
    job.modes[0] = modes(MODE_PARENT, MODE_PARENT, MODE_CHILD0, MODE_PARENT);
    jobs.push_back(job);

    job = new_job("two-pass-modes", 20, 3, 2);
    set_lengths(job, 0, 0, lengths[0:19]);
    set_lengths(job, 1, 2, lengths1[0:19]);
    set_lengths(job, 2, 4, lengths2[0:19]);
    job.modes[0] = modes(MODE_CHILD2, MODE_POSITION, MODE_PARENT, MODE_CHILD1);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, 6, MODE_POSITION);
    jobs.push_back(job);

    foreach (jobs[i]) begin
      fill_columns(jobs[i], random, 70);
      summary(jobs[i]);
    end
    run_back_to_back(jobs);

    test_start_while_busy();
  endtask

  // A START while BUSY is ignored, and writes while BUSY change the next job only
  task automatic test_start_while_busy();
    lvx_job job;
    lvx_launch launch;
    logic [31:0] status;

    job = random_shape("busy-start", 50, 1, 1, 1, 4, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    u_decoder.paused = 1;
    start_job(launch);
    u_host.write(ADDR_CTRL, 32'h1);
    u_host.read(ADDR_STATUS, status);
    if (status !== 32'h1) fail($sformatf("busy-start: STATUS is 0x%08h while the decoder waits, expected 0x1", status));
    set_register(ADDR_PARENTS, 32'd7);
    set_register(ADDR_MODE0, 32'(modes(MODE_POSITION, MODE_NONE, MODE_NONE, MODE_NONE)));
    u_decoder.paused = 0;
    wait_job(launch);
    wait_clk(300);
    u_host.read_expect(ADDR_STATUS, 32'h2, "busy-start: a second job after the ignored START");
  endtask

  // workload: the sustained rate

  task automatic test_workload();
    lvx_job job;
    int unsigned lengths[$];
    int unsigned rows;
    real rate;

    rows = 0;
    while (rows < 2048 * SLOTS + 64) begin
      lengths.push_back(random.range(1, 7));
      rows += lengths[$];
    end
    job = new_job("workload", lengths.size(), 1, 1);
    set_lengths(job, 0, 0, lengths);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    fill_columns(job, random, 90);
    summary(job);
    u_decoder.set_priority(1, 0, 2, 3);
    u_writer.set_off();
    run_job(job);

    if (u_checker.last_beats < 2048) fail($sformatf("workload: only %0d beats", u_checker.last_beats));
    rate = real'(u_checker.last_rows) / real'(u_checker.last_cycles);
    note($sformatf("workload: %0d rows in %0d beats over %0d cycles", u_checker.last_rows, u_checker.last_beats,
                   u_checker.last_cycles));
    $display("FIGURE rows_per_cycle %0.3f", rate);
    if (rate < 7.8) note($sformatf("workload: %0.3f rows a cycle is below the goal of 7.8", rate));
  endtask

  // rates: DR-07 run pattern and the DR-08 whole-tile decoder

  task automatic test_rates();
    lvx_job job;
    int unsigned lengths[$];
    int unsigned rows;
    real rate;

    for (int unsigned run = 0; run < 128; run++)
      for (int unsigned p = 0; p < 32; p++) lengths.push_back(run % 2 == 0 ? 1 : 7);
    job = new_job("dr07-runs", lengths.size(), 1, 1);
    set_lengths(job, 0, 0, lengths);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    fill_columns(job, random, 90);
    summary(job);
    u_decoder.set_priority(1, 0, 2, 3);
    run_job(job);
    rate = real'(u_checker.last_rows) / real'(u_checker.last_cycles);
    note($sformatf("dr07-runs: %0d rows over %0d cycles", u_checker.last_rows, u_checker.last_cycles));
    $display("FIGURE runs_rows_per_cycle %0.3f", rate);

    lengths = {};
    rows = 0;
    while (rows < 2048 * SLOTS + 64) begin
      lengths.push_back(random.range(1, 7));
      rows += lengths[$];
    end
    job = new_job("dr08-whole-tile", lengths.size(), 1, 1);
    set_lengths(job, 0, 0, lengths);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    fill_columns(job, random, 90);
    summary(job);
    u_decoder.whole_tile = 1;
    u_decoder.eager = 1;
    run_job(job);
    u_decoder.whole_tile = 0;
    u_decoder.eager = 0;
    rate = real'(u_checker.last_rows) / real'(u_checker.last_cycles);
    note($sformatf("dr08-whole-tile: %0d rows over %0d cycles", u_checker.last_rows, u_checker.last_cycles));
    $display("FIGURE whole_tile_rows_per_cycle %0.3f", rate);

    test_rate_floor();
    test_offset_pace();
  endtask

  // The floor of 7.8 rows a cycle in section The rate of the Loei-LVX
  // interface, judged on a job that meets each of its conditions
  task automatic test_rate_floor();
    lvx_job job;
    lvx_launch launch;
    int unsigned lengths[$];
    real rate;

    // Parent 0 has six rows, so that every later parent starts inside a beat
    // and most beats reach into a third queue entry
    for (int unsigned p = 0; p < 4096; p++) lengths.push_back(p == 0 ? 6 : 4);
    job = new_job("rate-floor", lengths.size(), 1, 1);
    set_lengths(job, 0, 0, lengths);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    fill_columns(job, random, 90);
    summary(job);
    u_decoder.set_priority(1, 0, 2, 3);
    u_writer.set_off();
    run_kept(job, launch);

    // Conditions of the rate section
    if (launch.expected.pieces != launch.expected.decisions)
      fail($sformatf("rate-floor: the model splits %0d beats into %0d pieces, so the rate does not apply",
                     launch.expected.decisions, launch.expected.pieces));
    if (u_checker.last_beats < 2048) fail($sformatf("rate-floor: only %0d beats", u_checker.last_beats));

    rate = real'(u_checker.last_rows) / real'(u_checker.last_cycles);
    note($sformatf("rate-floor: %0d rows in %0d beats over %0d cycles, %0.3f rows a cycle", u_checker.last_rows,
                   u_checker.last_beats, u_checker.last_cycles, rate));
    if (rate < 7.8) fail($sformatf("rate-floor: %0.3f rows a cycle, the interface guarantees 7.8", rate));
  endtask

  // Offset intake against the pace of two cycles a beat, in jobs of one,
  // two and three lists
  task automatic test_offset_pace();
    int unsigned lengths[$];
    int unsigned beats, cycles, limit;
    lvx_job job;
    lvx_launch launch;

    // Eight rows in every 64th parent, so that the queue never holds the
    // length unit back, and a lane that loads no tiles
    for (int unsigned p = 0; p < 4095; p++) lengths.push_back(p % 64 == 0 ? 8 : 0);
    u_writer.set_off();
    for (int unsigned list_field = 1; list_field <= 3; list_field++) begin
      job = job_from_lengths($sformatf("offset-pace-%0d", list_field), list_field, 1, lengths, 0);
      job.modes[0] = modes(MODE_POSITION, MODE_NONE, MODE_NONE, MODE_NONE);
      summary(job);
      run_kept(job, launch);

      beats = job.lists() * ((job.parents + 8) / 8);
      cycles = u_offsets.last_taken[launch.index] - u_offsets.first_taken[launch.index] + 1;
      limit = 2 * beats;
      note($sformatf("%s: %0d offset beats taken in %0d cycles, limit %0d", job.name, beats, cycles, limit));
      if (cycles > limit)
        fail($sformatf("%s: %0d offset beats took %0d cycles, limit %0d", job.name, beats, cycles, limit));
    end
  endtask

  // sparse: empty parents, split beats, skipped tiles, DR-04

  task automatic test_sparse();
    lvx_job jobs[$];
    lvx_job job;
    int unsigned lengths[$];
    int unsigned lengths1[$];

    // Runs of empty parents make PARENT lanes meet in one bank
    job = random_shape("empty-runs", 400, 1, 1, 1, 3, 65);
    job.modes[0] = modes(MODE_PARENT, MODE_PARENT, MODE_CHILD0, MODE_PARENT);
    jobs.push_back(job);

    job = random_shape("empty-runs-2", 300, 2, 1, 1, 2, 80);
    job.modes[0] = modes(MODE_CHILD1, MODE_PARENT, MODE_POSITION, MODE_CHILD0);
    jobs.push_back(job);

    // Parent tiles 1 and 2 are never read
    lengths = {};
    for (int unsigned p = 0; p < 2000; p++)
      lengths.push_back(p < 100 ? random.range(1, 4) : p < 1600 ? 0 : random.range(1, 2));
    job = job_from_lengths("skip-tiles", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    // One beat over three tiles of lane 0
    lengths = {};
    for (int unsigned p = 0; p < 1203; p++) lengths.push_back(p == 0 || p == 601 ? 1 : p == 1202 ? 6 : 0);
    job = job_from_lengths("three-tiles", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    jobs.push_back(job);

    // Rows 0 and 1,024 of one lane in one beat
    lengths = {};
    for (int unsigned p = 0; p < 1100; p++) lengths.push_back(p == 0 ? 1 : p == 1024 ? 7 : 0);
    job = job_from_lengths("rows-0-1024", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_PARENT, MODE_CHILD0, MODE_NONE);
    jobs.push_back(job);

    // DR-04: list 0 shorter than list 1, lengths (2, 12) then 4
    job = new_job("dr04-short-list0", 6, 2, 1);
    lengths = {2, 4, 1, 0, 3, 2};
    lengths1 = {12, 4, 0, 5, 3, 9};
    set_lengths(job, 0, 0, lengths);
    set_lengths(job, 1, 0, lengths1);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    // DR-04: a list-0 column of exactly 512 rows, then trailing nulls
    job = new_job("dr04-512-rows", 100, 2, 1);
    lengths = {};
    lengths1 = {};
    for (int unsigned p = 0; p < 100; p++) begin
      lengths.push_back(p < 64 ? 8 : 0);
      lengths1.push_back(random.range(1, 9));
    end
    set_lengths(job, 0, 0, lengths);
    set_lengths(job, 1, 0, lengths1);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_CHILD0);
    jobs.push_back(job);

    // A far parent that waits in the queue while a long parent issues, once
    // at every queue entry. Each long parent ends in slot 5 of a beat, so the
    // far parent shares that beat.
    lengths = {};
    for (int unsigned group = 0; group < 10; group++) begin
      lengths.push_back(4094);
      for (int unsigned p = 0; p < 1030; p++) lengths.push_back(0);
      lengths.push_back(1);
      lengths.push_back(1);
    end
    job = job_from_lengths("far-after-wait", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_PARENT, MODE_NONE);
    jobs.push_back(job);

    foreach (jobs[i]) begin
      fill_columns(jobs[i], random, 75);
      summary(jobs[i]);
    end
    run_back_to_back(jobs);

    // A bank clash splits a beat whose rest spans tiles 1 and 2. The rest
    // counts its tile window from tile 1, so it goes out whole.
    lengths = {};
    for (int unsigned p = 0; p < 1200; p++) lengths.push_back(p inside {0, 600, 1100, 1101, 1199} ? 1 : 0);
    job = job_from_lengths("split-rest", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_NONE, MODE_NONE);
    fill_columns(job, random, 75);
    summary(job);
    run_job(job);

    // Positions past 2^20 on every lane. The five rows ahead put the long
    // parent's rows in odd slots, so that bit 20 also comes through the
    // carry into the upper bits.
    job = new_job("position-bit-20", 2, 1, 1);
    lengths = {5, (1 << 20) + 8};
    set_lengths(job, 0, 0, lengths);
    job.modes[0] = modes(MODE_POSITION, MODE_POSITION, MODE_POSITION, MODE_POSITION);
    summary(job);
    run_job(job);
  endtask

  // stop: row_stop at every cycle offset of a job

  task automatic stop_sweep(lvx_job job, int unsigned widths[$]);
    int unsigned span;

    u_writer.set_window(0, 0);
    run_job(job);
    span = u_checker.job_last_cycle - u_writer.anchor_cycle + 2;
    note($sformatf("stop sweep of %s: %0d cycle offsets", job.name, span + 1));
    for (int unsigned offset = 0; offset <= span; offset++) begin
      u_writer.set_window(offset, widths[offset % widths.size()]);
      run_job(job);
    end
    u_writer.set_off();
  endtask

  task automatic test_stop();
    lvx_job job;
    int unsigned lengths[$];
    int unsigned widths[$];

    job = random_shape("stop-plain", 30, 2, 1, 1, 6, 5);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_POSITION);
    fill_columns(job, random, 80);
    summary(job);
    widths = {1, 2, 3, 5, 8, 1, 4, 13, 2};
    stop_sweep(job, widths);

    // Every beat splits into eight pieces
    lengths = {};
    for (int unsigned p = 0; p < 128; p++) lengths.push_back(p % 8 == 0 ? 1 : 0);
    job = job_from_lengths("stop-split8", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_PARENT, MODE_NONE);
    fill_columns(job, random, 80);
    summary(job);
    widths = {2, 1, 3, 1, 6, 2, 9};
    stop_sweep(job, widths);

    // Random stops and a slow writer on a larger job
    job = random_shape("stop-random", 500, 1, 1, 0, 6, 20);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_POSITION);
    fill_columns(job, random, 80);
    u_writer.set_random(25, 6);
    run_job(job);
    u_writer.set_slow(3);
    run_job(job);
    u_writer.set_slow(2);
    run_job(job);
    u_writer.set_off();
  endtask

  // multipass: replay, buffer parity across passes and jobs

  task automatic test_multipass();
    lvx_job jobs[$];
    lvx_job job;
    int unsigned lengths[$];

    // DR-02: two passes of 300 parents, a PARENT lane in both
    job = random_shape("dr02-two-pass", 300, 1, 2, 0, 5, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_PARENT, MODE_PARENT, MODE_CHILD0, MODE_NONE);
    jobs.push_back(job);

    // DR-02: odd tile counts back to back
    job = random_shape("odd-tiles-1", 300, 1, 1, 0, 3, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    jobs.push_back(job);
    job = random_shape("odd-tiles-3", 1100, 1, 1, 1, 1, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);
    job = random_shape("odd-tiles-1b", 200, 2, 1, 0, 4, 10);
    job.modes[0] = modes(MODE_CHILD1, MODE_PARENT, MODE_CHILD0, MODE_PARENT);
    jobs.push_back(job);

    // DR-09: 10 parents, 3 passes, one-beat tiles
    job = random_shape("dr09-short-tiles", 10, 2, 3, 0, 1, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_PARENT, MODE_CHILD0, MODE_PARENT);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD1, MODE_PARENT, MODE_PARENT);
    job.modes[2] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_CHILD1);
    jobs.push_back(job);

    // 1,000 parents, parent 0 with eight rows and the rest empty
    lengths = {};
    for (int unsigned p = 0; p < 1000; p++) lengths.push_back(p == 0 ? 8 : 0);
    job = job_from_lengths("last-beat-rows", 1, 2, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    // Four passes with other modes in each
    job = random_shape("four-pass", 150, 3, 4, 0, 6, 15);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_CHILD2);
    job.modes[1] = modes(MODE_POSITION, MODE_PARENT, MODE_CHILD2, MODE_CHILD0);
    job.modes[2] = modes(MODE_CHILD1, MODE_NONE, MODE_PARENT, MODE_PARENT);
    job.modes[3] = modes(MODE_CHILD2, MODE_CHILD2, MODE_POSITION, 9);
    jobs.push_back(job);

    // The limits exactly: 1,023 parents, and 512 beats in pass 0
    job = random_shape("max-parents", 1023, 1, 2, 0, 2, 50);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    job.modes[1] = modes(MODE_CHILD0, MODE_PARENT, MODE_NONE, MODE_PARENT);
    jobs.push_back(job);
    lengths = {};
    for (int unsigned p = 0; p < 512; p++) lengths.push_back(8);
    job = job_from_lengths("max-beats", 1, 2, lengths, 0);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    foreach (jobs[i]) begin
      fill_columns(jobs[i], random, 80);
      summary(jobs[i]);
    end
    u_decoder.set_priority(0, 1, 2, 3);
    run_back_to_back(jobs);

    test_replay_pace();
  endtask

  // A replayed pass against the pace the documents give
  task automatic test_replay_pace();
    lvx_job job;
    lvx_launch launch;
    int unsigned lengths[$];
    int unsigned beats;
    int unsigned limit;
    int unsigned cycles;

    // Parents of 256 rows, 74 apart, so that no beat crosses a parent and
    // every parent lies far beyond the one before it
    for (int unsigned p = 0; p < 889; p++) lengths.push_back(p % 74 == 0 ? 256 : 0);
    job = job_from_lengths("replay-pace", 1, 2, lengths, 0);
    job.modes[0] = modes(MODE_POSITION, MODE_NONE, MODE_NONE, MODE_NONE);
    job.modes[1] = modes(MODE_PARENT, MODE_POSITION, MODE_NONE, MODE_NONE);
    fill_columns(job, random, 80);
    summary(job);
    u_writer.set_off();
    run_kept(job, launch);

    // Pass 1 needs no split, row_stop stays low and lane 0 loads both of its
    // tiles during pass 0. It may take one cycle a beat, the peak in section
    // The rate of the Loei-LVX interface, plus one cycle for every four
    // parents that the length unit reads from the rings (Loei-LVX plan,
    // Offsets, rings and the length unit), as if the two never overlapped.
    beats = launch.expected.passes[1].beats.size();
    if (beats != launch.expected.decisions)
      fail($sformatf("replay-pace: the model splits pass 1 into %0d pieces", beats));
    limit = beats + (job.parents + 3) / 4;
    cycles = pass_cycles(1);
    note($sformatf("replay-pace: pass 1 gave %0d beats in %0d cycles, limit %0d", beats, cycles, limit));
    if (cycles > limit) fail($sformatf("replay-pace: pass 1 took %0d cycles for %0d beats, limit %0d", cycles, beats, limit));
  endtask

  // errors: order errors, decreasing offsets, overflow, refused jobs

  task automatic run_faulty(lvx_job job, const ref lvx_order_fault_t faults[$]);
    lvx_launch launch;
    fill_columns(job, random, 80);
    summary(job);
    launch = queue_job(job, faults);
    configure(job);
    start_job(launch);
    wait_job(launch);
  endtask

  task automatic test_errors();
    lvx_job job;
    lvx_job jobs[$];
    lvx_order_fault_t faults[$];
    lvx_order_fault_t fault;
    lvx_offsets offsets;
    int unsigned lengths[$];

    // Wrong list
    job = random_shape("wrong-list", 40, 2, 1, 0, 4, 10);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_POSITION);
    fault.position = 2;
    fault.wrong_list = 1;
    faults = {fault};
    run_faulty(job, faults);

    job = random_shape("wrong-list-l1", 20, 1, 1, 0, 4, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_NONE, MODE_POSITION);
    fault.position = 0;
    fault.wrong_list = 1;
    faults = {fault};
    run_faulty(job, faults);

    // Wrong off_last, early and on the last group
    job = random_shape("wrong-last", 20, 1, 2, 0, 4, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    job.modes[1] = modes(MODE_CHILD0, MODE_PARENT, MODE_NONE, MODE_PARENT);
    fault.position = 0;
    fault.wrong_list = 0;
    faults = {fault};
    fault.position = 2;
    faults.push_back(fault);
    run_faulty(job, faults);

    job = random_shape("wrong-last-3", 30, 3, 1, 0, 4, 10);
    job.modes[0] = modes(MODE_CHILD2, MODE_CHILD0, MODE_CHILD1, MODE_PARENT);
    fault.position = 9;
    fault.wrong_list = 0;
    faults = {fault};
    fault.position = 11;
    fault.wrong_list = 1;
    faults.push_back(fault);
    run_faulty(job, faults);

    // DR-11: offsets 0, 600, 100, 700 in a two-pass job
    faults = {};
    job = new_job("dr11-decrease", 3, 1, 2);
    lengths = {600, 0, 100};
    set_lengths(job, 0, 0, lengths);
    offsets = job.offsets[0];
    offsets.values[2] = 100;
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_CHILD0);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD0, MODE_POSITION);
    run_faulty(job, faults);

    job = random_shape("decrease-list1", 50, 3, 1, 0, 5, 10);
    offsets = job.offsets[1];
    offsets.values[20] = offsets.values[20] - 3;
    offsets.values[21] = 0;
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD0, MODE_PARENT, MODE_CHILD2);
    run_faulty(job, faults);

    // DR-10, DR-12: 1,000 parents of 8 rows in 2 passes stop at beat 512, then a good job
    lengths = {};
    for (int unsigned p = 0; p < 1000; p++) lengths.push_back(8);
    job = job_from_lengths("dr10-overflow", 1, 2, lengths, 0);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_CHILD0);
    jobs.push_back(job);
    job = random_shape("after-overflow", 200, 1, 2, 0, 6, 10);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_CHILD0);
    jobs.push_back(job);

    // A multi-pass job over 1,023 parents is refused, then a good job
    job = random_shape("refused", 1024, 1, 2, 0, 2, 10);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    job.modes[1] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_NONE);
    jobs.push_back(job);
    job = random_shape("after-refused", 120, 2, 1, 0, 6, 10);
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD0, MODE_PARENT, MODE_PARENT);
    jobs.push_back(job);

    foreach (jobs[i]) begin
      fill_columns(jobs[i], random, 80);
      summary(jobs[i]);
    end
    run_back_to_back(jobs);
  endtask

  // resets

  // Wait up to span_ns in 1 ps steps, so that a reset lands at any phase of the clocks
  task automatic random_delay(int unsigned span_ns);
    /* verilator lint_off ZERODLY */
    #(real'(random.below(1000 * span_ns)) * 1.0ps);
    /* verilator lint_on ZERODLY */
  endtask

  task automatic test_resets();
    lvx_job job;
    lvx_launch launch;

    // Core reset alone in mid-tile, then a new job (DR-10)
    note("resets: core reset in mid-tile");
    job = random_shape("reset-core-victim", 700, 1, 1, 2, 6, 5);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    u_decoder.idle_percent = 20;
    start_job(launch);
    while (!(u_checker.job_beats_seen > 20 && u_decoder.lane_busy(1) && u_decoder.next_beat[1] > 4)) @(posedge clk);
    random_delay(10);
    reset_core(80.0);
    u_host.read_expect(ADDR_JOB, 32'h1, "first access after a core reset");
    check_reset_values("after a core reset");
    u_decoder.idle_percent = 0;
    job = random_shape("after-core-reset", 150, 2, 1, 0, 5, 10);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_CHILD1, MODE_PARENT);
    fill_columns(job, random, 80);
    run_job(job);

    // Register reset alone while the job runs: the job and the registers stay
    note("resets: register reset while a job runs");
    job = random_shape("reset-register", 400, 1, 1, 1, 6, 5);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    start_job(launch);
    while (u_checker.job_beats_seen <= 20) @(posedge clk);
    random_delay(10);
    reset_register_port(40.0);
    u_host.read_expect(ADDR_PARENTS, 32'(job.parents), "first access after a register reset");
    u_host.read_expect(ADDR_MODE0, 32'(job.modes[0]), "MODE0 after a register reset");
    wait_job(launch);

    // Register reset while the host polls
    note("resets: register reset in a transfer");
    job = random_shape("reset-register-poll", 300, 1, 1, 1, 6, 5);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_PARENT);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    start_job(launch);
    fork
      begin
        lvx_access_t result;
        u_host.access(0, ADDR_STATUS, '0, result);
      end
      begin
        wait_reg_clk(2);
        random_delay(10);
        reset_register_port(40.0);
      end
    join
    u_host.read_expect(ADDR_JOB, 32'h1, "first access after a register reset in a transfer");
    wait_job(launch);

    // Both resets at their minimum lengths together, in mid-traffic
    note("resets: both resets in mid-traffic");
    job = random_shape("reset-both-victim", 400, 1, 1, 1, 6, 5);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    start_job(launch);
    while (u_checker.job_beats_seen <= 10) @(posedge clk);
    random_delay(10);
    fork
      reset_core(80.0);
      begin
        #(13.0ns);
        reset_register_port(40.0);
      end
    join
    u_host.read_expect(ADDR_JOB, 32'h1, "first access after both resets");
    check_reset_values("after both resets");
    job = random_shape("after-both", 100, 1, 1, 0, 5, 10);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_PARENT, MODE_POSITION);
    fill_columns(job, random, 80);
    run_job(job);

    // The register reset first, the core reset inside it
    note("resets: register reset around a core reset");
    random_delay(10);
    fork
      reset_register_port(40.0);
      begin
        #(7.0ns);
        reset_core(80.0);
      end
    join
    u_host.read_expect(ADDR_STATUS, 32'h0, "first access after both resets, register port first");

    // Each reset alone at its minimum length with no traffic
    note("resets: each reset alone");
    reset_register_port(40.0);
    u_host.read_expect(ADDR_JOB, 32'h1, "first access after a register reset");
    reset_core(80.0);
    u_host.read_expect(ADDR_BEATS, 32'h0, "first access after a core reset");

    note("resets: register reset in each cycle of a transfer");
    register_reset_sweep(12);
    note("resets: register reset in each cycle of a transfer, core clock slower than reg_clk");
    slow_core_register_resets();
    note("resets: core reset in a read, core clock slower than reg_clk");
    slow_core_reset_cut();
    note("resets: core reset in each cycle of a transfer");
    core_reset_sweep();
    note("resets: core reset while the core acknowledges a read");
    core_reset_after_read();
    note("resets: requests raised during a core reset");
    requests_in_core_reset();
    note("resets: a reset pin falls while reg_ack is high");
    resets_at_acknowledge();
    note("resets: core reset 300 ps after a clk edge in mid-job");
    reset_mid_job("reset-mid-job", 0, 0.3);
    note("resets: both resets 200 ps after a clk edge in mid-job");
    reset_mid_job("reset-both-mid-job", 1, 0.2);

    job = random_shape("after-sweeps", 200, 3, 2, 0, 5, 10);
    job.modes[0] = modes(MODE_CHILD2, MODE_PARENT, MODE_CHILD1, MODE_CHILD0);
    job.modes[1] = modes(MODE_PARENT, MODE_POSITION, MODE_CHILD0, MODE_PARENT);
    fill_columns(job, random, 80);
    run_job(job);
  endtask

  // DR-15: reg_rst_n in each cycle of a transfer, then an access in the first cycle after it
  task automatic register_reset_sweep(int unsigned cycles);
    logic [31:0] held;
    logic [31:0] parents;

    parents = 32'h0000_0321;
    set_register(ADDR_PARENTS, parents);
    held = 32'h0000_1111;
    set_register(ADDR_MODE3, held);
    for (int unsigned kind = 0; kind < 2; kind++)
      for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
        logic [31:0] next;
        next = 32'h0000_2000 + 32'(16 * cycle + kind);
        fork
          begin
            lvx_access_t result;
            if (kind == 0) u_host.access(1, ADDR_MODE3, 32'h0000_7000 + 32'(cycle), result);
            else u_host.access(0, ADDR_PARENTS, '0, result);
            if (result.done && kind == 1 && result.rdata !== parents)
              fail($sformatf("register reset sweep %0d: the read of PARENTS gave 0x%08h", cycle, result.rdata));
          end
          begin
            @(posedge reg_req);
            wait_reg_clk(cycle);
            random_delay(10);
            reset_register_port(40.0);
          end
        join
        if (kind == 0) begin
          u_host.write(ADDR_MODE3, next);
          u_host.read_expect(ADDR_MODE3, next, $sformatf("register reset in cycle %0d of a write", cycle));
          held = next;
        end else begin
          u_host.read_expect(ADDR_MODE3, held, $sformatf("register reset in cycle %0d of a read", cycle));
        end
        u_host.read_expect(ADDR_PARENTS, parents, "PARENTS after a register reset");
      end
    shadow[ADDR_MODE3[7:2]] = held;
  endtask

  // DR-15 again with clk slower than reg_clk. The core then still holds the
  // acknowledge of the cut transfer when the bridge leaves its reset, so a
  // request in the first cycle after it must wait for that acknowledge to fall.
  task automatic slow_core_register_resets();
    real slow_ns;
    int unsigned transfer_cycles;

    if (!$value$plusargs("slow_period_ns=%f", slow_ns)) slow_ns = 25.0;
    u_clocks.change_period(slow_ns);
    u_host.timing_on = 0;
    wait_clk(4);

    // Length of one read, so that the sweep covers every cycle of a transfer
    transfer_cycles = 0;
    fork
      u_host.read_expect(ADDR_JOB, shadow[ADDR_JOB[7:2]], "read at the slow core clock");
      begin
        @(posedge reg_req);
        while (reg_ack !== 1'b1) begin
          @(posedge reg_clk);
          transfer_cycles++;
        end
      end
    join
    note($sformatf("resets: a read takes %0d reg_clk cycles at a clk period of %0.1f ns", transfer_cycles, slow_ns));
    register_reset_sweep(transfer_cycles + 2);

    u_clocks.restore_period();
    wait_clk(4);
    u_host.timing_on = 1;
  endtask

  // A core reset cuts a read while clk runs slower than reg_clk. The register
  // side then leaves reset long before the core does, and the cancelled read
  // must not be acknowledged before the core has left reset. rst_n rises 1 ns
  // after a clk edge, so that the core leaves reset as late as it can.
  task automatic slow_core_reset_cut();
    real slow_ns;

    if (!$value$plusargs("slow_period_ns=%f", slow_ns)) slow_ns = 25.0;
    u_clocks.change_period(slow_ns);
    u_host.timing_on = 0;
    wait_clk(4);

    for (int unsigned cycle = 2; cycle <= 4; cycle++) begin
      lvx_access_t result;

      set_register(ADDR_PARENTS, 32'h0000_0321);
      fork
        u_host.access(0, ADDR_PARENTS, '0, result);
        begin
          @(posedge reg_req);
          wait_reg_clk(cycle);
          #(2ns);
          rst_n = 1'b0;
          #(300ns);
          @(posedge clk);
          #(1ns);
          rst_n = 1'b1;
          shadow_reset();
        end
      join
      if (!result.done)
        fail($sformatf("slow core reset in cycle %0d of a read: no acknowledge", cycle));
      else if (!result.core_reset)
        fail($sformatf("slow core reset in cycle %0d of a read: the read ended before the reset", cycle));
      u_host.read_expect(ADDR_PARENTS, 32'h0, $sformatf("PARENTS after a slow core reset in cycle %0d of a read", cycle));
    end

    // The reset falls after reg_ack has risen but before the host has seen
    // it, so the host holds reg_req through the reset. The acknowledge must
    // not show again before the core has left reset, which the reg_ack rule
    // at clk edges checks, and then carries data 0.
    for (int unsigned delay_ns = 1; delay_ns <= 7; delay_ns += 3) begin
      lvx_access_t result;
      string where;

      where = $sformatf("slow core reset %0d ns after reg_ack rose", delay_ns);
      set_register(ADDR_PARENTS, 32'h0000_0321);
      fork
        u_host.access(0, ADDR_PARENTS, '0, result);
        begin
          @(posedge reg_ack);
          #(delay_ns * 1ns);
          rst_n = 1'b0;
          #(300ns);
          @(posedge clk);
          #(1ns);
          rst_n = 1'b1;
          shadow_reset();
        end
      join
      if (!result.done)
        fail($sformatf("%s: no acknowledge", where));
      else if (!result.core_reset)
        fail($sformatf("%s: the host saw the acknowledge before the reset", where));
      else if (result.rdata !== 32'h0)
        fail($sformatf("%s: the read of PARENTS gave 0x%08h, not 0", where, result.rdata));
      u_host.read_expect(ADDR_PARENTS, 32'h0, $sformatf("PARENTS after a %s", where));
    end

    u_clocks.restore_period();
    wait_clk(4);
    u_host.timing_on = 1;
  endtask

  // rst_n in each cycle of a START write or a read: no job may run after the
  // reset, and a read cut by the reset returns 0. A START that the bridge has
  // not sampled may be done after the reset and start a job of the reset
  // registers, which this bench does not follow, so the START falls start
  // one reg_clk cycle after the request.
  task automatic core_reset_sweep();
    for (int unsigned kind = 0; kind < 2; kind++)
      for (int unsigned cycle = 0; cycle < 12; cycle++) begin
        lvx_job job;
        lvx_launch launch;
        lvx_access_t result;

        job = random_shape($sformatf("core-reset-sweep-%0d-%0d", kind, cycle), 5, 1, 1, 1, 3, 0);
        job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_NONE);
        fill_columns(job, random, 80);
        configure(job);
        launch = queue_plain(job);
        u_checker.job_started(launch.index);
        u_decoder.job_started(launch.index);
        u_offsets.job_started(launch.index, 1);
        fork
          begin
            if (kind == 0) u_host.access(1, ADDR_CTRL, 32'h1, result);
            else u_host.access(0, ADDR_PARENTS, '0, result);
          end
          begin
            @(posedge reg_req);
            if (kind == 0) #(10ns);
            wait_reg_clk(cycle);
            random_delay(10);
            reset_core(80.0);
          end
        join
        if (!result.done) fail($sformatf("core reset sweep %0d: the transfer got no acknowledge", cycle));

        // PARENTS resets to 0, so a read that the bridge had not sampled gives 0
        // whether it is cancelled or done after the reset
        if (kind == 1 && result.unsampled && result.rdata !== 32'h0)
          fail($sformatf("core reset sweep %0d: the read cut by the reset gave 0x%08h, expected 0", cycle, result.rdata));
        if (kind == 1 && !result.core_reset && result.rdata !== 32'h5)
          fail($sformatf("core reset sweep %0d: the read of PARENTS gave 0x%08h, expected 0x5", cycle, result.rdata));
        u_host.read_expect(ADDR_STATUS, 32'h0, $sformatf("first access after a core reset in cycle %0d", cycle));
        wait_clk(150);
        u_host.read_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after a core reset in cycle %0d", cycle));
      end
  endtask

  // rst_n falls 5 to 24.5 ns after a read of PARENTS is raised, so also after
  // the core has performed it and before the bridge has seen its acknowledge
  task automatic core_reset_after_read();
    for (int unsigned step = 0; step < 40; step++) begin
      lvx_access_t result;
      real delay_ns;

      set_register(ADDR_PARENTS, 32'h0000_0321);
      delay_ns = 5.0 + 0.5 * real'(step);
      fork
        u_host.access(0, ADDR_PARENTS, '0, result);
        begin
          @(posedge reg_req);
          /* verilator lint_off ZERODLY */
          #(delay_ns * 1.0ns);
          /* verilator lint_on ZERODLY */
          reset_core(80.0);
        end
      join
      if (!result.done)
        fail($sformatf("core reset %0.1f ns into a read: no acknowledge", delay_ns));
      else if (result.unsampled && result.rdata !== 32'h0)
        fail($sformatf("core reset %0.1f ns into a read: it gave 0x%08h, expected 0", delay_ns, result.rdata));
      else if (!result.core_reset && result.rdata !== 32'h0000_0321)
        fail($sformatf("core reset %0.1f ns into a read: it gave 0x%08h before the reset, expected 0x321", delay_ns,
                       result.rdata));
      u_host.read_expect(ADDR_PARENTS, 32'h0, $sformatf("PARENTS after a core reset %0.1f ns into a read", delay_ns));
    end
  endtask

  // A request raised while rst_n is low waits and is done once after the
  // reset: 0.5 to 9.5 ns after the fall, then 25 and 74 ns after it
  task automatic requests_in_core_reset();
    real leads[$];

    leads = {0.5, 1.5, 2.5, 3.5, 4.5, 5.5, 6.5, 7.5, 8.5, 9.5, 25.0, 74.0};
    foreach (leads[i])
      for (int unsigned kind = 0; kind < 2; kind++) begin
        lvx_access_t result;
        real lead_ns;
        string where;

        lead_ns = leads[i];
        if (kind == 0) where = $sformatf("write of PARENTS raised %0.1f ns after rst_n fell", lead_ns);
        else where = $sformatf("read of JOB raised %0.1f ns after rst_n fell", lead_ns);
        set_register(ADDR_PARENTS, 32'h0000_0321);
        set_register(ADDR_JOB, 32'h0000_0022);

        // The host raises reg_req at a falling reg_clk edge, lead_ns after rst_n falls
        @(negedge reg_clk);
        /* verilator lint_off ZERODLY */
        #((10.0 * $ceil(lead_ns / 10.0) - lead_ns) * 1.0ns);
        fork
          reset_core(80.0);
          begin
            #((lead_ns > 1.0 ? lead_ns - 1.0 : 0.001) * 1.0ns);
            if (kind == 0) u_host.access(1, ADDR_PARENTS, 32'h0000_E556, result);
            else u_host.access(0, ADDR_JOB, '0, result);
          end
        join
        /* verilator lint_on ZERODLY */

        if (!result.raised_in_reset) fail($sformatf("%s: the request rose after the reset", where));
        if (!result.done) fail($sformatf("%s: no acknowledge", where));
        if (kind == 0) begin
          shadow[ADDR_PARENTS[7:2]] = 32'h0000_E556;
          u_host.read_expect(ADDR_PARENTS, 32'h0000_E556, where);
        end else if (result.rdata !== 32'h1) begin
          fail($sformatf("%s: it gave 0x%08h, expected the reset value 0x1", where, result.rdata));
        end
      end
  endtask

  // reg_ack must fall with either reset pin. The pin falls 1, 4 and 7 ns
  // after reg_ack rises, before the host has seen it, and 12 ns after, when
  // the host has seen it but not yet lowered reg_req.
  task automatic resets_at_acknowledge();
    real delays[$];

    delays = {1.0, 4.0, 7.0, 12.0};
    for (int unsigned kind = 0; kind < 2; kind++)
      foreach (delays[i]) begin
        lvx_access_t result;
        string where;

        if (kind == 0) where = $sformatf("register reset %0.0f ns after reg_ack rose", delays[i]);
        else where = $sformatf("core reset %0.0f ns after reg_ack rose", delays[i]);
        set_register(ADDR_JOB, 32'h0000_0022);
        fork
          u_host.access(0, ADDR_JOB, '0, result);
          begin
            @(posedge reg_ack);
            /* verilator lint_off ZERODLY */
            #(delays[i] * 1.0ns);
            /* verilator lint_on ZERODLY */
            if (kind == 0) reset_register_port(40.0);
            else reset_core(80.0);
          end
        join
        if (result.done && !result.core_reset && result.rdata !== 32'h22)
          fail($sformatf("%s: the read of JOB gave 0x%08h", where, result.rdata));
        u_host.read_expect(ADDR_JOB, kind == 0 ? 32'h22 : 32'h1, where);
      end
  endtask

  // A core reset, or both resets together, at a set time after a clk edge
  // while offsets, tile beats and rows are all on the ports
  task automatic reset_mid_job(string name, bit both, real after_edge_ns);
    lvx_job job;
    lvx_launch launch;
    int unsigned waited;

    job = random_shape(name, 200, 1, 1, 3, 8, 5);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    fill_columns(job, random, 80);
    launch = queue_plain(job);
    configure(job);
    u_offsets.gap_percent = 85;
    start_job(launch);
    waited = 0;
    while (!(row_valid === 1'b1 && off_valid === 1'b1 && ld_tvalid === 1'b1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    u_offsets.gap_percent = 0;
    if (waited == 2000) fail($sformatf("%s: offsets, tiles and rows were never in flight together", name));

    /* verilator lint_off ZERODLY */
    #(after_edge_ns * 1.0ns);
    /* verilator lint_on ZERODLY */
    if (both)
      fork
        reset_core(80.0);
        reset_register_port(40.0);
      join
    else
      reset_core(80.0);
    u_host.read_expect(ADDR_JOB, 32'h1, $sformatf("first access after %s", name));
    check_reset_values($sformatf("after %s", name));
  endtask

  // random: jobs within the limits, random pacing everywhere

  function automatic logic [15:0] random_modes();
    logic [15:0] value;
    for (int unsigned k = 0; k < LANES; k++)
      value[4*k +: 4] = random.chance(90) ? 4'(random.range(0, 5)) : 4'(random.range(6, 15));
    return value;
  endfunction

  function automatic lvx_job random_job(int unsigned number);
    lvx_job job;
    int unsigned parents;
    int unsigned passes;
    int unsigned shape;

    forever begin
      passes = random.chance(60) ? 1 : random.range(2, 4);
      case (random.below(10))
        0: parents = random.range(0, 2);
        1, 2, 3, 4, 5: parents = random.range(1, 120);
        6, 7, 8: parents = random.range(120, 600);
        default: parents = random.range(600, 1100);
      endcase
      job = new_job($sformatf("random-%0d", number), parents, random.chance(5) ? 0 : random.range(1, 3), passes);
      shape = random.below(4);
      case (shape)
        0: random_lengths(job, random, 0, 7, 10);
        1: random_lengths(job, random, 1, 4, 70);
        2: random_lengths(job, random, 0, 30, 40);
        default: random_lengths(job, random, 1, 7, 0);
      endcase
      if (random.chance(5) && parents > 4) begin
        lvx_offsets offsets;
        int unsigned index;
        offsets = job.offsets[0];
        index = random.range(1, parents);
        offsets.values[index] = offsets.values[index] / 2;
      end
      for (int unsigned p = 0; p < passes; p++) job.modes[p] = random_modes();
      if (passes == 1 || (!job.refused() && job.job_rows() <= RECORDS * SLOTS)) break;
    end
    fill_columns(job, random, random.range(40, 100));
    return job;
  endfunction

  task automatic test_random();
    int unsigned jobs_wanted;
    int unsigned number;

    if (!$value$plusargs("jobs=%d", jobs_wanted)) jobs_wanted = 32;
    u_offsets.seed(64'(seed));
    u_decoder.seed(64'(seed));
    u_writer.seed(64'(seed));
    number = 0;
    while (number < jobs_wanted) begin
      lvx_job jobs[$];
      int unsigned group;
      u_offsets.gap_percent = random.chance(50) ? 0 : random.range(5, 60);
      u_decoder.policy = random.below(3);
      u_decoder.whole_tile = random.chance(10);
      u_decoder.eager = random.chance(30);
      u_decoder.idle_percent = random.chance(50) ? 0 : random.range(5, 50);
      case (random.below(4))
        0: u_writer.set_off();
        1: u_writer.set_random(random.range(5, 40), random.range(1, 10));
        2: u_writer.set_slow(random.range(2, 4));
        default: u_writer.set_random(random.range(50, 90), random.range(1, 3));
      endcase
      group = random.range(1, 4);
      for (int unsigned i = 0; i < group; i++) begin
        jobs.push_back(random_job(number));
        summary(jobs[$]);
        number++;
      end
      run_back_to_back(jobs);
    end
    u_writer.set_off();
  endtask

  // Protocol model stimuli, each after a core reset so that lane 0 starts in buffer 0

  task automatic fresh_core();
    reset_core(80.0);
    wait_clk(4);
  endtask

  function automatic lvx_job lane0_job(string name, int unsigned passes, int unsigned lane0_modes[$],
                                       int unsigned lengths[$]);
    lvx_job job;
    job = job_from_lengths(name, 1, passes, lengths, 0);
    foreach (lane0_modes[pass]) job.modes[pass] = modes(lane0_modes[pass], MODE_NONE, MODE_NONE, MODE_NONE);
    fill_columns(job, random, 80);
    summary(job);
    return job;
  endfunction

  // The decoder keeps ld_tvalid low for 20 cycles after START
  task automatic run_late_tiles(lvx_job job);
    lvx_launch launch;
    launch = queue_plain(job);
    configure(job);
    u_decoder.paused = 1;
    start_job(launch);
    wait_clk(20);
    u_decoder.paused = 0;
    wait_job(launch);
  endtask

  task automatic test_protocol();
    lvx_job job;
    lvx_launch launch;
    int unsigned lengths[$];

    note("protocol: far split");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 1101; p++) lengths.push_back(p == 0 || p == 1100 ? 1 : 0);
    job = lane0_job("far-split", 1, '{MODE_PARENT}, lengths);
    run_job(job);

    note("protocol: unread tile");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 1032; p++) lengths.push_back(p < 8 || p >= 1024 ? 1 : 0);
    job = lane0_job("unread-tile", 1, '{MODE_PARENT}, lengths);
    run_job(job);

    note("protocol: pass parity, early pass");
    fresh_core();
    lengths = {1, 1, 1, 1};
    job = lane0_job("parity-early", 2, '{MODE_PARENT, MODE_CHILD0}, lengths);
    run_late_tiles(job);

    note("protocol: pass parity, preloaded pass");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 300; p++) lengths.push_back(1);
    job = lane0_job("parity-preloaded", 2, '{MODE_PARENT, MODE_CHILD0}, lengths);
    launch = queue_plain(job);
    configure(job);
    start_job(launch);
    while (u_checker.job_beats_seen < 2) @(posedge clk);

    // Stop from the next edge on, without waiting for an offset beat
    u_writer.set_window(0, 200);
    u_writer.window_armed = 0;
    u_writer.window_anchored = 1;
    u_writer.anchor_cycle = u_writer.cycle + 1;
    wait_job(launch);
    u_writer.set_off();

    note("protocol: release margin");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 1100; p++) lengths.push_back(p == 0 ? 5 : 1);
    job = lane0_job("release-margin", 1, '{MODE_PARENT}, lengths);
    run_job(job);

    note("protocol: watermark");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 600; p++) lengths.push_back(1);
    job = lane0_job("watermark", 1, '{MODE_PARENT}, lengths);
    u_decoder.hold_tile_end = 1;
    u_decoder.tile_end_holds = 0;
    run_job(job);
    u_decoder.hold_tile_end = 0;
    if (u_decoder.tile_end_holds == 0) fail("watermark: the end of tile 0 was never held back");

    note("protocol: one-beat tiles");
    fresh_core();
    lengths = {};
    for (int unsigned p = 0; p < 10; p++) lengths.push_back(1);
    job = lane0_job("one-beat-tiles", 3, '{MODE_PARENT, MODE_PARENT, MODE_PARENT}, lengths);
    u_decoder.eager_start = 1;
    run_job(job);
    u_decoder.eager_start = 0;

    note("protocol: record port");
    fresh_core();
    lengths = {1, 1, 1, 1};
    job = lane0_job("record-port", 2, '{MODE_PARENT, MODE_POSITION}, lengths);
    run_late_tiles(job);
  endtask

  // Parents wider than a beat, in two and three lists

  function automatic lvx_job wide_job(string name, int unsigned parents, int unsigned list_field, int unsigned passes,
                                      int unsigned low[3], int unsigned high[3]);
    lvx_job job;
    job = new_job(name, parents, list_field, passes);
    for (int unsigned i = 0; i < list_field; i++) begin
      int unsigned lengths[$];
      for (int unsigned p = 0; p < parents; p++) lengths.push_back(random.range(low[i], high[i]));
      set_lengths(job, i, random.range(0, 3000), lengths);
    end
    return job;
  endfunction

  task automatic test_wide();
    lvx_job jobs[$];
    lvx_job job;
    int unsigned lengths[$];
    int unsigned lengths1[$];
    int unsigned lengths2[$];
    int unsigned long_counts[$];
    int unsigned long_runs[$];
    int unsigned long_then_empty[$];
    int unsigned pairs0[$];
    int unsigned pairs1[$];
    int unsigned triples0[$];
    int unsigned triples1[$];
    int unsigned triples2[$];
    int unsigned ends0[$];
    int unsigned ends1[$];
    int unsigned ends2[$];

    job = wide_job("wide-list2", 120, 3, 1, '{0, 0, 9}, '{3, 6, 40});
    job.modes[0] = modes(MODE_CHILD2, MODE_PARENT, MODE_CHILD2, MODE_CHILD0);
    jobs.push_back(job);

    job = wide_job("wide-list1-lane2", 200, 2, 1, '{0, 4, 0}, '{2, 20, 0});
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_POSITION);
    jobs.push_back(job);

    job = wide_job("wide-list2-lane2", 200, 3, 1, '{0, 0, 4}, '{2, 3, 20});
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_CHILD2, MODE_CHILD1);
    jobs.push_back(job);

    job = wide_job("mid-counts", 600, 2, 2, '{0, 0, 0}, '{7, 12, 0});
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD0, MODE_PARENT, MODE_POSITION);
    job.modes[1] = modes(MODE_POSITION, MODE_PARENT, MODE_CHILD1, MODE_CHILD0);
    jobs.push_back(job);

    job = wide_job("wide-replay", 60, 3, 3, '{1, 0, 5}, '{16, 9, 24});
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD1, MODE_CHILD2, MODE_POSITION);
    job.modes[1] = modes(MODE_POSITION, MODE_CHILD0, MODE_PARENT, MODE_CHILD2);
    job.modes[2] = modes(MODE_CHILD2, MODE_POSITION, MODE_CHILD1, MODE_PARENT);
    jobs.push_back(job);

    // Counts of 4 to 7 between single rows, and runs of counts at 9 and above
    lengths = {};
    for (int unsigned p = 0; p < 800; p++) lengths.push_back(p % 3 == 0 ? random.range(4, 7) : p % 7 == 0 ? random.range(9, 30) : 1);
    job = job_from_lengths("counts-4-7", 2, 2, lengths, 7);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_POSITION);
    job.modes[1] = modes(MODE_PARENT, MODE_POSITION, MODE_CHILD1, MODE_CHILD0);
    jobs.push_back(job);

    // A beat that ends on a parent boundary after one to eight parents, then a parent of count 6 or 7
    lengths = {};
    for (int unsigned group = 0; group < 400; group++) begin
      int unsigned span;
      int unsigned wide_count;
      span = 1 + group % 8;
      for (int unsigned p = 1; p < span; p++) lengths.push_back(1);
      lengths.push_back(9 - span);
      wide_count = 6 + (group / 8) % 2;
      lengths.push_back(wide_count);
      lengths.push_back(8 - wide_count);
      if (random.chance(40)) lengths.push_back(8);
    end
    job = job_from_lengths("boundary-counts", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_POSITION, MODE_PARENT);
    jobs.push_back(job);

    // Replays of one-row parents whose list 1 is empty or longer
    for (int unsigned copy = 0; copy < 2; copy++) begin
      lengths = {};
      lengths1 = {};
      for (int unsigned p = 0; p < 400; p++) begin
        bit wide;
        wide = random.chance(15);
        lengths.push_back(wide ? random.range(1, 8) : 1);
        lengths1.push_back(random.chance(50) ? 0 : wide ? random.range(0, 8) : 1);
      end
      job = new_job($sformatf("replay-list1-%0d", copy), 400, 2, 3);
      set_lengths(job, 0, 0, lengths);
      set_lengths(job, 1, 11, lengths1);
      job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_POSITION);
      job.modes[1] = modes(MODE_CHILD1, MODE_CHILD1, MODE_CHILD0, MODE_POSITION);
      job.modes[2] = modes(MODE_CHILD0, MODE_POSITION, MODE_CHILD1, MODE_CHILD1);
      jobs.push_back(job);
    end

    // Replays of list 2 across its tiles, with and without empty list-2 parents
    job = wide_job("replay-list2", 300, 3, 2, '{0, 0, 1}, '{3, 3, 12});
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_CHILD2);
    job.modes[1] = modes(MODE_CHILD2, MODE_CHILD2, MODE_POSITION, MODE_CHILD1);
    jobs.push_back(job);
    job = wide_job("replay-list2-gaps", 400, 3, 2, '{1, 0, 0}, '{3, 2, 14});
    job.modes[0] = modes(MODE_CHILD2, MODE_PARENT, MODE_CHILD2, MODE_CHILD0);
    job.modes[1] = modes(MODE_CHILD1, MODE_CHILD2, MODE_CHILD0, MODE_CHILD2);
    jobs.push_back(job);

    // A job that ends deep in list 2, then one whose first parents have no list-2 rows
    for (int unsigned empty = 0; empty < 4; empty++) begin
      job = wide_job($sformatf("list2-deep-%0d", empty), 100, 3, 1, '{0, 0, 10}, '{2, 2, 20});
      job.modes[0] = modes(MODE_CHILD2, MODE_PARENT, MODE_CHILD0, MODE_CHILD1);
      jobs.push_back(job);
      lengths = {};
      lengths1 = {};
      lengths2 = {};
      for (int unsigned p = 0; p < 40; p++) begin
        lengths.push_back(1);
        lengths1.push_back(random.range(0, 1));
        lengths2.push_back(p < empty ? 0 : random.range(1, 5));
      end
      job = new_job($sformatf("list2-late-%0d", empty), 40, 3, 1 + empty % 2);
      set_lengths(job, 0, 0, lengths);
      set_lengths(job, 1, 0, lengths1);
      set_lengths(job, 2, empty * 300, lengths2);
      job.modes[0] = modes(MODE_CHILD2, MODE_CHILD2, MODE_PARENT, MODE_POSITION);
      job.modes[1] = modes(MODE_POSITION, MODE_CHILD2, MODE_CHILD1, MODE_CHILD2);
      jobs.push_back(job);
    end

    // Parents of more than two tiles, in list 2 and in list 0 beside a short list 2
    job = new_job("long-parents", 6, 3, 1);
    set_lengths(job, 0, 0, '{1, 1100, 3, 2, 1, 4});
    set_lengths(job, 1, 40, '{0, 2, 600, 1, 0, 3});
    set_lengths(job, 2, 7, '{1500, 2, 0, 1300, 1, 0});
    job.modes[0] = modes(MODE_CHILD2, MODE_CHILD0, MODE_PARENT, MODE_CHILD1);
    jobs.push_back(job);

    // Every parent two tiles past the one before, so that each queue entry holds a far step
    lengths = {};
    for (int unsigned p = 0; p < 26000; p++) lengths.push_back(p % 1030 == 0 ? random.range(1, 3) : 0);
    job = job_from_lengths("far-steps", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_POSITION, MODE_PARENT, MODE_PARENT);
    jobs.push_back(job);

    // Long counts alone
    long_counts = {30, 31, 32, 33, 40, 63, 64, 100, 3000};
    lengths = {};
    foreach (long_counts[i]) lengths = {lengths, 2, long_counts[i], 1, 3};
    job = job_from_lengths("long-alone", 1, 1, lengths, 9);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_POSITION, MODE_CHILD0);
    jobs.push_back(job);

    job = new_job("long-single", 1, 1, 1);
    set_lengths(job, 0, 700, '{3000});
    job.modes[0] = modes(MODE_POSITION, MODE_CHILD0, MODE_PARENT, MODE_CHILD0);
    jobs.push_back(job);

    // Runs of long counts at each place in a group of four
    long_runs = {30, 31, 32, 33, 40, 63, 64, 100, 1, 31, 31, 31, 31, 31, 31, 31};
    lengths = {};
    for (int unsigned lead = 0; lead < 4; lead++) begin
      for (int unsigned p = 0; p < lead; p++) lengths.push_back(1 + p);
      for (int unsigned run = 0; run < 3 + lead % 3; run++) lengths.push_back(long_counts[(lead + 2 * run) % 8]);
      lengths.push_back(7);
    end
    lengths = {lengths, long_runs, 3000, 33, 40, 2};
    job = job_from_lengths("long-runs", 1, 1, lengths, 0);
    job.modes[0] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD0, MODE_POSITION);
    jobs.push_back(job);

    // Long parents followed by many empty parents, then short ones
    long_then_empty = {100};
    for (int unsigned p = 0; p < 45; p++) long_then_empty.push_back(0);
    long_then_empty = {long_then_empty, 1, 2, 3, 4, 5, 6, 7, 3000};
    for (int unsigned p = 0; p < 60; p++) long_then_empty.push_back(0);
    long_then_empty = {long_then_empty, 2, 31, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
    job = job_from_lengths("long-then-empty", 2, 1, long_then_empty, 5);
    job.modes[0] = modes(MODE_CHILD1, MODE_POSITION, MODE_CHILD0, MODE_PARENT);
    jobs.push_back(job);

    // Two lists whose long lengths differ, and counts either side of 31
    pairs0 = {40, 40, 40, 1, 1, 20, 35, 0, 30, 31, 31, 0, 32, 100, 63, 64, 1, 0};
    pairs1 = {40, 20, 40, 1, 1, 40, 0, 35, 31, 30, 0, 31, 31, 99, 64, 63, 0, 1};
    job = new_job("long-two-lists", pairs0.size(), 2, 1);
    set_lengths(job, 0, 12, pairs0);
    set_lengths(job, 1, 400, pairs1);
    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_PARENT, MODE_POSITION);
    jobs.push_back(job);

    // Three lists, the longest in each list in turn
    triples0 = {50, 2, 0, 31, 30, 30, 64, 0, 33, 5, 12};
    triples1 = {10, 60, 5, 30, 31, 30, 0, 100, 40, 5, 7};
    triples2 = {3, 7, 45, 30, 30, 31, 63, 99, 0, 5, 3000};
    job = new_job("long-three-lists", triples0.size(), 3, 1);
    set_lengths(job, 0, 0, triples0);
    set_lengths(job, 1, 31, triples1);
    set_lengths(job, 2, 2000, triples2);
    job.modes[0] = modes(MODE_CHILD2, MODE_CHILD1, MODE_CHILD0, MODE_PARENT);
    jobs.push_back(job);

    // Long parents whose lists end at different slots of one beat
    ends0 = {};
    ends1 = {};
    ends2 = {};
    for (int unsigned lead = 0; lead < 8; lead++) begin
      int unsigned count;
      int unsigned ends[3];
      count = 40 + 3 * lead;
      ends = '{count, count - 2, count - 5};
      ends0 = {ends0, lead, ends[lead % 3]};
      ends1 = {ends1, lead, ends[(lead + 1) % 3]};
      ends2 = {ends2, lead, ends[(lead + 2) % 3]};
    end
    job = new_job("long-ends", ends0.size(), 3, 1);
    set_lengths(job, 0, 3, ends0);
    set_lengths(job, 1, 0, ends1);
    set_lengths(job, 2, 77, ends2);
    job.modes[0] = modes(MODE_CHILD1, MODE_CHILD2, MODE_POSITION, MODE_CHILD0);
    jobs.push_back(job);

    // Counts around 31 at random in three lists
    job = wide_job("long-random", 80, 3, 1, '{0, 0, 0}, '{40, 36, 33});
    job.modes[0] = modes(MODE_CHILD2, MODE_CHILD0, MODE_CHILD1, MODE_PARENT);
    jobs.push_back(job);

    // The same shapes replayed, within 1,023 parents and 512 beats in pass 0
    lengths = {long_then_empty, pairs0, 31, 31, 31, 31, 1, 31, 31, 31};
    lengths1 = {long_then_empty, pairs1, 31, 30, 31, 31, 1, 31, 32, 31};
    job = new_job("long-2pass", lengths.size(), 2, 2);
    set_lengths(job, 0, 50, lengths);
    set_lengths(job, 1, 0, lengths1);
    job.modes[0] = modes(MODE_CHILD1, MODE_POSITION, MODE_PARENT, MODE_CHILD0);
    job.modes[1] = modes(MODE_PARENT, MODE_CHILD0, MODE_CHILD1, MODE_POSITION);
    jobs.push_back(job);

    lengths = {};
    foreach (long_counts[i])
      if (long_counts[i] < 3000) lengths = {lengths, 2, long_counts[i], 1, 3};
    lengths = {lengths, long_runs};
    lengths1 = {};
    lengths2 = {};
    foreach (lengths[p]) begin
      lengths1.push_back(lengths[p]);
      lengths2.push_back(lengths[p] / 2);
    end
    lengths = {lengths, pairs0, triples0[0:9], ends0};
    lengths1 = {lengths1, pairs1, triples1[0:9], ends1};
    lengths2 = {lengths2, pairs1, triples2[0:9], ends2};
    job = new_job("long-3pass", lengths.size(), 3, 3);
    set_lengths(job, 0, 0, lengths);
    set_lengths(job, 1, 600, lengths1);
    set_lengths(job, 2, 20, lengths2);
    job.modes[0] = modes(MODE_CHILD0, MODE_PARENT, MODE_CHILD2, MODE_POSITION);
    job.modes[1] = modes(MODE_CHILD2, MODE_CHILD1, MODE_POSITION, MODE_PARENT);
    job.modes[2] = modes(MODE_POSITION, MODE_CHILD0, MODE_CHILD1, MODE_CHILD2);
    jobs.push_back(job);

    foreach (jobs[i]) begin
      fill_columns(jobs[i], random, 80);
      summary(jobs[i]);
    end
    run_back_to_back(jobs);

    // The same jobs with a stopping writer and a random decoder
    u_writer.set_random(30, 8);
    u_decoder.idle_percent = 20;
    run_back_to_back(jobs);
    u_writer.set_off();
    u_decoder.idle_percent = 0;
  endtask

  // Each test runs in a process of its own, which keeps the generated code in small functions
  bit test_go;
  bit test_done;

  initial begin
    test_go = 0;
    test_done = 0;
  end

  initial begin
    wait (test_go);
    if (test == "basic") begin
      test_basic();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "rates") begin
      test_rates();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "sparse") begin
      test_sparse();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "stop") begin
      test_stop();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "multipass") begin
      test_multipass();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "errors") begin
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "protocol") begin
      test_protocol();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "wide") begin
      test_wide();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test == "random") begin
      test_random();
      test_done = 1;
    end
  end

  // Main sequence
  initial begin
    shadow_reset();
    #(1.0ns);
    u_decoder.seed(64'(seed));
    u_offsets.seed(64'(seed));
    u_writer.seed(64'(seed));
    #(40.0ns);
    reg_rst_n = 1'b1;
    #(60.0ns);
    rst_n = 1'b1;
    wait_reg_clk(1);
    set_checks(1);
    note($sformatf("test %s, seed %0d", test, seed));
    lvx_model_check_pkg::run();

    if (!(test inside {"basic", "workload", "rates", "sparse", "stop", "multipass", "errors", "resets", "random", "protocol", "wide"})) begin
      fail($sformatf("unknown test %s", test));
      test_done = 1;
    end
    test_go = 1;
    wait (test_done);

    wait_clk(20);
    u_host.report_access_times();
    note($sformatf("%0d jobs, %0d beats, %0d rows, %0d register accesses", job_count, u_checker.beats_total,
                   u_checker.rows_total, u_host.accesses));
    if (errors == 0 && u_checker.beats_total > 0) begin
      $display("BENCH PASS");
    end else begin
      if (u_checker.beats_total == 0) $display("ERROR: no beat was checked");
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
