// The ports of lvx_top, its clocks at 943 ps and 10 ns, a register host and
// an offset sender, each with a limit, shared by the four-state benches. The including module
// declares tag (the prefix of its messages), phase and stalls before it
// includes this file.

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

  lvx_top dut (.*);

  always #0.4715 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // Register access, with a limit so that an unknown reg_ack cannot hang the run
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 50);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      stalls++;
      $display("%s no reg_ack for address 0x%02h in %s at %0t", tag, address, phase, $time);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 50);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // Offsets of every configured list, groups of eight, in list order
  task automatic send_offsets(input int parents, input int lists, input int offsets[3][$]);
    int groups;
    groups = (parents + 1 + 7) / 8;
    for (int g = 0; g < groups; g++) begin
      for (int list = 0; list < lists; list++) begin
        int waited;
        @(negedge clk);
        for (int j = 0; j < 8; j++) begin
          int index;
          index = 8 * g + j;
          if (index > parents) index = parents;
          off_data[32*j +: 32] = offsets[list][index];
        end
        off_list = 2'(list);
        off_last = g == groups - 1;
        off_valid = 1'b1;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (off_ready !== 1'b1 && waited < 2000);
        if (off_ready !== 1'b1) begin
          stalls++;
          $display("%s offset beat of group %0d list %0d not taken in %s at %0t", tag, g, list, phase, $time);
        end
      end
    end
    @(negedge clk);
    off_valid = 1'b0;
  endtask
