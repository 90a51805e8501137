// Register host: four-phase request and acknowledge on reg_clk
module lvx_reg_host
  import lvx_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int unsigned TIMEOUT_CYCLES = 300;

  // The bridge learns of a core reset through a synchronizer, so reg_ack may
  // rise up to the fourth sample of a falling rst_n. An acknowledge raised
  // then stays up until this host has lowered reg_req, one sample later.
  localparam int unsigned CORE_RESET_LAG = 5;

  bit aborted;
  bit core_reset_seen;
  bit checks_on;
  int unsigned accesses;
  int unsigned core_low_run;
  int unsigned reg_low_run;
  logic core_low_before;
  logic reg_low_before;
  logic ack_before;
  int unsigned since_core_reset;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    aborted = 0;
    core_reset_seen = 0;
    checks_on = 0;
    accesses = 0;
    core_low_run = 0;
    reg_low_run = 0;
    core_low_before = 1'b0;
    reg_low_before = 1'b0;
    ack_before = 1'b0;
    since_core_reset = 0;
  end

  // The host shares the register reset and drops its request at once
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    aborted = 1;
  end

  // Acknowledge rules
  always @(posedge reg_clk) begin
    bit core_window;
    bit reg_window;

    core_low_run = rst_n ? 0 : core_low_run + 1;
    since_core_reset = rst_n ? since_core_reset + 1 : 0;
    reg_low_run = reg_rst_n ? 0 : reg_low_run + 1;
    if (!rst_n) core_reset_seen = 1;
    core_window = core_low_run >= CORE_RESET_LAG || (rst_n && core_low_before);
    reg_window = reg_low_run >= 2 || (reg_rst_n && reg_low_before);

    if (checks_on) begin
      if (reg_ack && !ack_before && core_window)
        fail("reg_ack rose while the core is in reset");
      if (reg_ack && (core_low_run > CORE_RESET_LAG || (rst_n && core_low_before)))
        fail("reg_ack is high while the core is in reset");
      if (reg_ack && reg_window)
        fail("reg_ack is high while the register port is in reset");
      if (reg_ack && !ack_before && !reg_req && reg_low_run == 0)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && reg_req && since_core_reset > 2 * CORE_RESET_LAG && reg_low_run == 0)
        fail("reg_ack fell while the request was still high");
    end

    core_low_before = !rst_n;
    reg_low_before = !reg_rst_n;
    ack_before = reg_ack;
  end

  // Transfers are queued to one server process, so that each call stays small
  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [31:0] wdata;
  } lvx_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic done;
    logic core_reset;
    logic after;
  } lvx_result_t;

  lvx_request_t requests[$];
  lvx_result_t results[int unsigned];
  int unsigned tickets_issued;
  int unsigned tickets_done;

  initial begin
    tickets_issued = 0;
    tickets_done = 0;
  end

  // One transfer. done is 0 when a register reset cut it short, core_reset tells
  // that rst_n was low during it, and after that the acknowledge came once the
  // core reset had ended.
  initial begin : server
    lvx_request_t request;
    lvx_result_t result;
    int unsigned waited;

    forever begin
      @(negedge reg_clk);
      if (requests.size() == 0 || !reg_rst_n) continue;
      request = requests.pop_front();
      result = '0;
      aborted = 0;
      core_reset_seen = !rst_n;
      reg_we = request.write;
      reg_addr = request.address;
      reg_wdata = request.wdata;
      reg_req = 1'b1;

      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (aborted) break;
        if (reg_ack) begin
          result.rdata = reg_rdata;
          result.after = core_reset_seen && rst_n;
          result.done = 1;
          break;
        end
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          fail($sformatf("no reg_ack for the %s of 0x%02h after %0d reg_clk cycles", request.write ? "write" : "read",
                         request.address, waited));
          reg_req = 1'b0;
          break;
        end
      end

      if (result.done) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (aborted || !reg_ack) break;
          waited++;
          if (waited > TIMEOUT_CYCLES) begin
            fail($sformatf("reg_ack stays high after the request for 0x%02h fell", request.address));
            break;
          end
        end
        accesses++;
      end
      result.core_reset = core_reset_seen;
      results[tickets_done] = result;
      tickets_done++;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done, output bit core_reset, output bit after);
    int unsigned ticket;
    lvx_request_t request;
    lvx_result_t result;
    ticket = tickets_issued++;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    requests.push_back(request);
    while (tickets_done <= ticket) @(posedge reg_clk);
    result = results[ticket];
    results.delete(ticket);
    rdata = result.rdata;
    done = result.done;
    core_reset = result.core_reset;
    after = result.after;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    bit core_reset;
    bit after;
    access(1, address, data, rdata, done, core_reset, after);
    if (!done) fail($sformatf("the write of 0x%08h to 0x%02h was cut short", data, address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    bit core_reset;
    bit after;
    access(0, address, '0, data, done, core_reset, after);
    if (!done) fail($sformatf("the read of 0x%02h was cut short", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

endmodule
