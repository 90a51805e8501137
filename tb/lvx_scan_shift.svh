// Shift through every chain of the table in chains.svh: included in a scan
// testbench after its clk, scan_en, scan_in and scan_out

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
