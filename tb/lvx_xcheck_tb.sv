// Four-state reset check of lvx_top: control outputs known after reset
`timescale 1ns/1ps
module lvx_xcheck_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  logic off_valid;
  logic off_ready;
  logic [255:0] off_data;
  logic [1:0] off_list;
  logic off_last;

  logic ld_tvalid;
  logic ld_tready;
  logic [1023:0] ld_tdata;
  logic [15:0] ld_tuser;
  logic [1:0] ld_tdest;
  logic ld_tlast;
  logic [3:0] ld_want;

  logic row_valid;
  logic [7:0] row_mask;
  logic [2047:0] row_data;
  logic [31:0] row_null;
  logic row_last;
  logic [1:0] row_pass;
  logic row_stop;

  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en;
  logic [59:0] scan_in;
  logic [59:0] scan_out;

  int errors = 0;
  int checked = 0;

  lvx_top dut (.*);

  always #0.4715 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // Control outputs must be 0 or 1 once both resets have acted
  task automatic check_known(input string phase);
    logic [15:0] control;
    control = {off_ready, ld_tready, ld_want, row_valid, row_mask[0], row_last, row_pass, reg_ack, row_null[0], row_mask[7], row_mask[3], row_null[31]};
    checked++;
    if ($isunknown(control)) begin
      errors++;
      if (errors < 10) begin
        $display("XCHECK unknown control output %s at %0t: %b", phase, $time, control);
      end
    end
  endtask

  initial begin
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
    repeat (200) begin
      @(posedge clk);
      #0.1;
      check_known("idle");
    end

    $display("XCHECK %0d samples, %0d unknown", checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
