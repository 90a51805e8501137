// Scan shift through every chain of a gate netlist of lvx_gather
//
// All chains shift together at 10 ns with scan_en high. A random stream goes
// into each scan_in, and each scan_out must give it back LENGTH[k] edges
// later, inverted where INVERTS[k] is set, for SHIFTS edges after the chain
// has filled. The chain table comes from scripts/scan_chains.py.
`timescale 1ns/10ps

module lvx_gather_scan_tb;

  `include "chains.svh"

  localparam int SHIFTS = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [511:0] row_data;
  wire [7:0] row_null;

  lvx_gather dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_tdata   (1024'd0),
    .ld_tuser   (16'd0),
    .ld_sel     (1'b0),
    .ld_wbuf    (1'b0),
    .ld_wbeat   (5'd0),
    .slot_mode  (2'd0),
    .slot_null  (8'd0),
    .slot_index (80'd0),
    .slot_base  (32'd0),
    .row_data   (row_data),
    .row_null   (row_null),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  `include "lvx_scan_shift.svh"

endmodule
