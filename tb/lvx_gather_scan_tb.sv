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

  int longest;
  int total;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    total = longest + SHIFTS;

    // Inputs change at the falling edge, outputs are read just before the rising one
    @(negedge clk);
    scan_en = 1'b1;
    for (int edge_count = 0; edge_count < total; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = edge_count + 1 - LENGTH[chain];
        if (first >= 0 && compared[chain] < SHIFTS) begin
          automatic bit expected = sent[chain][first] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d: bit %0d out as %b, sent as %b", chain, first, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %3d flops, %s, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERTS[chain] ? "inverted" : "true", wrong[chain], compared[chain]);
      if (compared[chain] != SHIFTS) begin
        $error("chain %0d compared %0d bits, not %0d", chain, compared[chain], SHIFTS);
      end
      if (wrong[chain] != 0) begin
        $error("chain %0d: %0d bits wrong", chain, wrong[chain]);
      end
    end
    $finish;
  end

endmodule
