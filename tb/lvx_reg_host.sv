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

  // Longest access, in reg_clk rising edges after the rise of reg_req up to
  // the one at which reg_ack rises
  localparam int unsigned ACCESS_CYCLES_MAX = 6;

  // An access is timed only when both pins have been high this long before
  // its request, so that the bridge has seen the core running
  localparam real SETTLE_NS = 60.0;

  localparam real REG_PERIOD_NS = 10.0;

  bit aborted;
  bit checks_on;
  bit timing_on;
  int unsigned accesses;
  int unsigned reg_edges;
  int unsigned reg_high_edges;
  int unsigned ack_rise_edge;
  logic ack_before;
  bit reset_fell;
  bit reset_seen;
  bit core_fell;
  real core_fall_ns;
  real pins_high_ns;

  // Access times seen: cycles against count, timed ones and the others
  int unsigned timed_cycles[int unsigned];
  int unsigned untimed_cycles[int unsigned];
  int unsigned worst_cycles;
  string worst_access;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    aborted = 0;
    checks_on = 0;
    timing_on = 1;
    accesses = 0;
    worst_cycles = 0;
    worst_access = "none";
    reg_edges = 0;
    reg_high_edges = 0;
    ack_rise_edge = 0;
    ack_before = 1'b0;
    reset_fell = 0;
    reset_seen = 0;
    core_fell = 0;
    core_fall_ns = 0.0;
    pins_high_ns = 0.0;
  end

  // The host shares the register reset and drops its request at once
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    aborted = 1;
  end

  always @(negedge rst_n) begin
    if (!core_fell) core_fall_ns = $realtime / 1.0ns;
    core_fell = 1;
  end

  always @(posedge rst_n or posedge reg_rst_n) pins_high_ns = $realtime / 1.0ns;

  // reg_ack must be 0 from the fall of either pin, even when it was high then
  always @(negedge rst_n or negedge reg_rst_n) begin
    string pin;
    reset_fell = 1;
    reset_seen = 1;
    pin = reg_rst_n ? "rst_n" : "reg_rst_n";
    #(5ps);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b just after %s fell", reg_ack, pin));
  end

  // reg_ack stays 0 while either pin is low, and while the register port
  // leaves reset. Rising edges see the value of the cycle before, falling
  // edges the value just set. Nothing is judged before the first reset,
  // since a run may start every flop at a random value.
  function automatic void check_reset_ack(bit rising);
    bit register_reset;
    register_reset = !reg_rst_n || reg_high_edges <= (rising ? 2 : 1);
    if (reg_ack === 1'b0 || !reset_seen || $realtime == 0) return;
    if (!rst_n) fail($sformatf("reg_ack is %b while rst_n is low", reg_ack));
    else if (register_reset) fail($sformatf("reg_ack is %b while the register port is in reset", reg_ack));
  endfunction

  always @(posedge reg_clk) begin
    reg_edges++;
    reg_high_edges = reg_rst_n ? reg_high_edges + 1 : 0;
    check_reset_ack(1);

    if (checks_on) begin
      if (reg_ack === 1'b1 && !ack_before && !reg_req && reg_rst_n && !reset_fell)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && ack_before && reg_req && rst_n && reg_rst_n && !reset_fell)
        fail("reg_ack fell while the request was still high");
    end
    ack_before = reg_ack === 1'b1;
    reset_fell = 0;
  end

  always @(negedge reg_clk) check_reset_ack(0);

  // The edge count has already moved on at this edge
  always @(posedge reg_ack) ack_rise_edge = reg_edges;

  function automatic void time_access(int unsigned cycles, bit timed, bit write, logic [7:0] address);
    string what;
    if (!timed) begin
      untimed_cycles[cycles] = untimed_cycles.exists(cycles) ? untimed_cycles[cycles] + 1 : 1;
      return;
    end
    timed_cycles[cycles] = timed_cycles.exists(cycles) ? timed_cycles[cycles] + 1 : 1;
    if (write) what = $sformatf("the write of 0x%02h", address);
    else what = $sformatf("the read of 0x%02h", address);
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
      worst_access = $sformatf("%s acknowledged at %0.3f ns", what, $realtime / 1.0ns);
    end
    if (cycles > ACCESS_CYCLES_MAX)
      fail($sformatf("%s took %0d reg_clk cycles from reg_req to reg_ack, at most %0d allowed", what, cycles,
                     ACCESS_CYCLES_MAX));
  endfunction

  function automatic string histogram(const ref int unsigned counts[int unsigned]);
    string line;
    line = "";
    foreach (counts[cycles]) line = {line, $sformatf(" %0d:%0d", cycles, counts[cycles])};
    return line == "" ? " none" : line;
  endfunction

  function automatic void report_access_times();
    note($sformatf("register access cycles (cycles:accesses), timed%s, the first of the longest %s; after a reset or at another clk period%s",
                   histogram(timed_cycles), worst_access, histogram(untimed_cycles)));
  endfunction

  // Transfers are queued to one server process, so that each call stays small
  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [31:0] wdata;
  } lvx_request_t;

  lvx_request_t requests[$];
  lvx_access_t results[int unsigned];
  int unsigned tickets_issued;
  int unsigned tickets_done;

  initial begin
    tickets_issued = 0;
    tickets_done = 0;
  end

  initial begin : server
    lvx_request_t request;
    lvx_access_t result;
    int unsigned waited;
    int unsigned request_edge;
    real request_ns;
    bit timed;

    forever begin
      @(negedge reg_clk);
      if (requests.size() == 0 || !reg_rst_n) continue;
      request = requests.pop_front();
      result = '0;
      aborted = 0;
      core_fell = 0;
      result.raised_in_reset = !rst_n;
      request_ns = $realtime / 1.0ns;
      request_edge = reg_edges;
      timed = timing_on && rst_n && reg_rst_n && request_ns - pins_high_ns >= SETTLE_NS;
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
      result.core_reset = core_fell;
      result.unsampled = core_fell && !result.raised_in_reset && core_fall_ns - request_ns < REG_PERIOD_NS;

      if (result.done) begin
        time_access(ack_rise_edge - request_edge, timed && !core_fell && !result.raised_in_reset, request.write,
                    request.address);

        // A transfer that the core reset cancelled carries read data 0
        if (core_fell && !result.unsampled && !request.write && result.rdata !== '0)
          fail($sformatf("the read of 0x%02h cut by a core reset gave 0x%08h, expected 0", request.address,
                         result.rdata));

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
      results[tickets_done] = result;
      tickets_done++;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output lvx_access_t result);
    int unsigned ticket;
    lvx_request_t request;
    ticket = tickets_issued++;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    requests.push_back(request);
    while (tickets_done <= ticket) @(posedge reg_clk);
    result = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    lvx_access_t result;
    access(1, address, data, result);
    if (!result.done) fail($sformatf("the write of 0x%08h to 0x%02h was cut short", data, address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    lvx_access_t result;
    access(0, address, '0, result);
    data = result.rdata;
    if (!result.done) fail($sformatf("the read of 0x%02h was cut short", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

endmodule
