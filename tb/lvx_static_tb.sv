// Static selects across a START, in four states. The job's list count (and,
// with LVX_ZIP defined, the zip-rule revision's rule bit) is copied at START
// and holds until the next START, and the constraints time the paths from
// those registers over two clock periods. This bench runs a fixed series of
// jobs and, with +inject, replaces the values that the logic sees for one
// cycle after each START: unknown (+inject=x) or inverted (+inject=flip),
// starting +late cycles after the cycle in which job_start is high. Every
// output must stay known, no transfer may stall, and the trace of rows and
// register reads is folded into a hash, which tools/checks.mk compares with
// the run without injection.
`timescale 1ns/1ps
module lvx_static_tb;

  string tag = "STATIC";

  string inject = "none";
  int late = 0;
  int jobs = 24;
  int unknown = 0;
  int stalls = 0;
  int injected = 0;
  int row_beats = 0;
  longint unsigned hash = 64'hcbf29ce484222325;
  bit watching = 0;
  string phase = "reset";

  `include "lvx_top_harness.svh"

  function automatic void fold(input logic [63:0] word);
    hash = (hash ^ word) * 64'h100000001b3;
  endfunction

  // Outputs known at every clock once both resets have acted; each row beat
  // goes into the hash whole
  always @(posedge clk) begin
    if (watching) begin
      logic [52:0] outputs;
      #0.1;
      outputs = {off_ready, ld_tready, ld_want, row_valid, row_mask, row_last, row_pass, reg_ack, row_null, ^row_data,
                 reg_ack === 1'b0 ? 1'b0 : ^reg_rdata};
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown < 10) begin
          $display("STATIC unknown output in %s at %0t: %b", phase, $time, outputs);
        end
      end else if (row_valid) begin
        row_beats++;
        fold({row_mask, row_last, row_pass, row_null, 21'd0});
        for (int word = 0; word < 32; word++) begin
          fold(row_data[64*word +: 64]);
        end
      end
    end
  end

  // The injection, one cycle long, after each START
  logic [1:0] lists_seen;
`ifdef LVX_ZIP
  logic zip_seen;
`endif
  always @(posedge clk) begin
    #0.1;
    if (inject != "none" && dut.u_front.u_regfile.job_start === 1'b1) begin
      repeat (late) begin
        @(posedge clk);
        #0.1;
      end
      lists_seen = dut.u_front.job_lists;
`ifdef LVX_ZIP
      zip_seen = dut.u_front.job_zip;
`endif
      if (inject == "x") begin
        force dut.u_front.job_lists = 2'bxx;
`ifdef LVX_ZIP
        force dut.u_front.job_zip = 1'bx;
`endif
      end else begin
        force dut.u_front.job_lists = ~lists_seen;
`ifdef LVX_ZIP
        force dut.u_front.job_zip = ~zip_seen;
`endif
      end
      injected++;
      @(posedge clk);
      #0.1;
      release dut.u_front.job_lists;
`ifdef LVX_ZIP
      release dut.u_front.job_zip;
`endif
    end
  end

  // One job: lane 0 in POSITION mode in every pass and the other lanes
  // NONE, so that no tile is loaded, and the rule bit in CTRL bit 1, which
  // the base ignores
  task automatic run_job(input int number, input int parents, input int lists, input int passes, input bit zip,
                         input int offsets[3][$]);
    logic [31:0] status;
    logic [31:0] beats;
    int polls;

    phase = $sformatf("job %0d", number);
    register_write(8'h08, 32'(parents));
    register_write(8'h0C, 32'(lists) | 32'(passes - 1) << 4);
    for (int pass = 0; pass < 4; pass++) begin
      register_write(8'h10 + 8'(4 * pass), 32'h0000_0005);
    end
    // The first offset beat waits at the port before START, so that the
    // port takes it as soon as the job is under way
    fork
      send_offsets(parents, lists, offsets);
      register_write(8'h00, {30'd0, zip, 1'b1});
    join
    polls = 0;
    do begin
      register_access(1'b0, 8'h04, '0, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 400);
    register_access(1'b0, 8'h20, '0, beats);
    if (status[1] !== 1'b1) begin
      stalls++;
    end
    if ($isunknown({status, beats})) begin
      unknown++;
    end
    fold({status, beats});
    $display("STATIC %s: %0d parents, %0d lists, %0d passes, rule bit %0d, STATUS %b, BEATS %0d", phase, parents,
             lists, passes, zip, status[5:0], beats);
  endtask

  initial begin
    int seed;
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("jobs=%d", jobs));
    if (inject != "none" && inject != "x" && inject != "flip") begin
      $fatal(1, "STATIC +inject=%s: none, x or flip", inject);
    end
    seed = 7;
    void'($urandom(seed));

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    off_valid = 1'b0;
    off_data = '0;
    off_list = '0;
    off_last = 1'b0;
    ld_tvalid = 1'b0;
    ld_tdata = '0;
    ld_tuser = '0;
    ld_tdest = '0;
    ld_tlast = 1'b0;
    row_stop = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    #80;
    reg_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b1;
    #40;
    watching = 1;
    repeat (200) @(posedge clk);

    // The list count and the rule bit change from job to job; each list
    // gives every parent 0 to 9 elements, so that the longest and the
    // shortest list differ
    for (int job = 0; job < jobs; job++) begin
      int offsets[3][$];
      int parents;
      int lists;
      int passes;
      bit zip;
      lists = 1 + job % 3;
      zip = job % 4 >= 2;
      passes = job % 5 == 4 ? 2 : 1;
      parents = 1 + $urandom_range(0, 40);
      for (int list = 0; list < 3; list++) begin
        int total;
        total = 16 * list;
        for (int p = 0; p <= parents; p++) begin
          offsets[list].push_back(total);
          total += $urandom_range(0, 9);
        end
      end
      run_job(job, parents, lists, passes, zip, offsets);
    end
    repeat (100) @(posedge clk);
    watching = 0;

    $display("STATIC inject %s late %0d: %0d jobs, %0d injections, %0d row beats, %0d unknown samples, %0d stalls, hash %016h",
             inject, late, jobs, injected, row_beats, unknown, stalls, hash);
    if (unknown == 0 && stalls == 0 && (inject == "none" || injected == jobs)) begin
      $display("STATIC RUN CLEAN");
    end else begin
      $error("STATIC RUN FAILED");
    end
    $finish;
  end

endmodule
