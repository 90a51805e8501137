// Four-state reset check of lvx_top: outputs known after reset, idle and through jobs
`timescale 1ns/1ps
module lvx_xcheck_tb;

  string tag = "XCHECK";

  int errors = 0;
  int checked = 0;
  int stalls = 0;
  int beats = 0;
  bit watching = 0;
  string phase = "idle";

  `include "lvx_top_harness.svh"

  // Every output must be 0 or 1 once both resets have acted. The wide buses
  // are folded to one bit each, and reg_rdata counts only while reg_ack is high.
  task automatic check_known();
    logic [52:0] outputs;
    logic rdata_known;
    rdata_known = reg_ack === 1'b0 ? 1'b0 : ^reg_rdata;
    outputs = {off_ready, ld_tready, ld_want, row_valid, row_mask, row_last, row_pass, reg_ack, row_null, ^row_data,
               rdata_known};
    checked++;
    if ($isunknown(outputs)) begin
      errors++;
      if (errors < 10) begin
        $display("XCHECK unknown control output %s at %0t: %b", phase, $time, outputs);
      end
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      if (row_valid === 1'b1) beats++;
      #0.1;
      check_known();
    end
  end

  // One tile on a lane, started only while ld_want is high
  task automatic send_tile(input int lane, input int rows);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ld_want[lane] !== 1'b1 && waited < 500);
    for (int beat = 0; beat < (rows + 15) / 16; beat++) begin
      if (beat > 0) @(negedge clk);
      for (int r = 0; r < 16; r++) ld_tdata[64*r +: 64] = 64'(1000 * lane + 16 * beat + r);
      ld_tuser = 16'hFFFF;
      ld_tdest = 2'(lane);
      ld_tlast = beat == (rows + 15) / 16 - 1;
      ld_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (ld_tready !== 1'b1 && waited < 500);
      if (ld_tready !== 1'b1) begin
        stalls++;
        $display("XCHECK beat %0d of the tile of lane %0d not taken in %s at %0t", beat, lane, phase, $time);
      end
    end
    @(negedge clk);
    ld_tvalid = 1'b0;
  endtask

  // Lanes CHILD1, PARENT, POSITION, CHILD0 over two lists, one pass. Lane 1
  // takes the parents' tile, lane 3 list 0's and lane 0 list 1's, where
  // those lists have rows.
  task automatic run_job(input string name, input int parents, input int list0[$], input int list1[$]);
    logic [31:0] status;
    int polls;

    phase = name;
    beats = 0;
    register_write(8'h08, 32'(parents));
    register_write(8'h0C, 32'h0000_0002);
    register_write(8'h10, 32'h0000_2513);
    register_write(8'h00, 32'h0000_0001);
    fork
      send_offsets(parents, 2, '{list0, list1, {}});
      begin
        if (parents > 0) send_tile(1, parents);
        if (list0[parents] > list0[0]) send_tile(3, list0[parents] - list0[0]);
        if (list1[parents] > list1[0]) send_tile(0, list1[parents] - list1[0]);
      end
    join

    polls = 0;
    do begin
      register_access(1'b0, 8'h04, '0, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 40);
    $display("XCHECK %s: %0d beats, STATUS %b", name, beats, status);
    if (status[1] !== 1'b1) stalls++;
  endtask

  initial begin
    int list0[$];
    int list1[$];
    int list1_some[$];
    int list1_rows;
    int empty[$];

    // Inputs start unknown except the resets, as after power-up
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    off_valid = 1'bx;
    off_data = 'x;
    off_list = 'x;
    off_last = 1'bx;
    ld_tvalid = 1'bx;
    ld_tdata = 'x;
    ld_tuser = 'x;
    ld_tdest = 'x;
    ld_tlast = 1'bx;
    row_stop = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // Minimum reset lengths: 80 ns core, 40 ns register port
    #40;
    reg_req = 1'b0;
    off_valid = 1'b0;
    ld_tvalid = 1'b0;
    ld_tdest = 2'd0;
    row_stop = 1'b0;
    #40;
    reg_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b1;

    // Synchronizers and the reset register need a few cycles of each clock
    #40;
    watching = 1;
    repeat (200) @(posedge clk);

    // A job of no parents first, so that no tile has been loaded, then one
    // with the same lane modes: two list-0 elements a parent and 0, 1 or 2
    // list-1 elements
    empty = {0};
    list1_rows = 0;
    for (int p = 0; p <= 12; p++) begin
      list0.push_back(2 * p);
      list1_some.push_back(list1_rows);
      list1_rows += p % 3;
      list1.push_back(0);
    end
    run_job("empty job", 0, empty, empty);
    run_job("job after the empty one", 12, list0, list1_some);

    // Two jobs alike: two list-0 elements a parent, no list-1 elements
    run_job("job 1", 12, list0, list1);
    run_job("job 2", 12, list0, list1);
    repeat (100) @(posedge clk);
    watching = 0;

    $display("XCHECK %0d samples, %0d unknown, %0d stalled transfers", checked, errors, stalls);
    if (errors == 0 && stalls == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
