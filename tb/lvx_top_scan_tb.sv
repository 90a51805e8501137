// Scan shift through the 60 chains of a gate netlist of lvx_top
`timescale 1ns/10ps

module lvx_top_scan_tb;

  `include "chains.svh"

  localparam int SHIFTS = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          off_ready;
  wire          ld_tready;
  wire [3:0]    ld_want;
  wire          row_valid;
  wire [7:0]    row_mask;
  wire [2047:0] row_data;
  wire [31:0]   row_null;
  wire          row_last;
  wire [1:0]    row_pass;

  // Functional inputs at 0, both resets released
  lvx_top dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .off_valid (1'b0),
    .off_ready (off_ready),
    .off_data  (256'd0),
    .off_list  (2'd0),
    .off_last  (1'b0),
    .ld_tvalid (1'b0),
    .ld_tready (ld_tready),
    .ld_tdata  (1024'd0),
    .ld_tuser  (16'd0),
    .ld_tdest  (2'd0),
    .ld_tlast  (1'b0),
    .ld_want   (ld_want),
    .row_valid (row_valid),
    .row_mask  (row_mask),
    .row_data  (row_data),
    .row_null  (row_null),
    .row_last  (row_last),
    .row_pass  (row_pass),
    .row_stop  (1'b0)
  );

  // Shift clocks, 10 ns and in phase
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  `include "lvx_scan_shift.svh"

endmodule
