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

  int longest;
  int total;
  int failed;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    total = longest + SHIFTS;

    // Drive at the falling edge, sample half a period after the rising one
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
              $display("chain %0d: bit %0d out as %b, expected %b", chain, first, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %3d flops, %s, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERTS[chain] ? "inverted" : "true", wrong[chain], compared[chain]);
      if (compared[chain] != SHIFTS) begin
        $error("chain %0d compared %0d bits, not %0d", chain, compared[chain], SHIFTS);
        failed++;
      end else if (wrong[chain] != 0) begin
        $error("chain %0d: %0d bits wrong", chain, wrong[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
