// Register port bridge, reg_clk side.
// A host request is held in reg_clk flops and forwarded as a level to the
// core, which performs it once and answers with an acknowledge level. We take
// the core as running while our own copy of the core reset pin is released
// and a synchronized copy of the core's "out of reset" flag is high. A core
// reset during a transfer withdraws the request, and the host is acknowledged
// with data 0 once the core runs again.
module lvx_reg_bridge
  import lvx_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_arst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [15:0] request_data,
  input  logic        core_acknowledge,
  input  logic        core_active,
  input  logic [15:0] core_read_data
);

  localparam logic [3:0] INDEX_NONE = 4'd15;

  logic       rst_n;
  logic       core_up;
  logic       core_running;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       active_sync;
  logic       cancelled;
  logic [3:0] index;
  logic       start;
  logic       complete;
  logic       resume;

  // Reset and synchronizers
  lvx_reset_sync u_reset_sync (
    .clk   (reg_clk),
    .arst_n(reg_rst_n),
    .rst_n (rst_n)
  );

  // The core reset pin in reg_clk. It clears at once, well before the core
  // lowers its active flag, so no request starts or completes on a stale
  // sample of that flag.
  lvx_reset_sync u_core_reset_sync (
    .clk   (reg_clk),
    .arst_n(core_arst_n),
    .rst_n (core_up)
  );

  lvx_sync u_acknowledge_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (core_acknowledge),
    .q    (acknowledge_sync)
  );

  lvx_sync u_active_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (core_active),
    .q    (active_sync)
  );

  // Address decode
  assign index = (reg_addr[1:0] == 2'd0 && reg_addr[7:2] <= ADDR_BEATS[7:2]) ? reg_addr[5:2] : INDEX_NONE;

  // Both synchronizers restart from 0 after a register reset, so the first
  // cycle with active_sync high also holds a true sample of the acknowledge.
  // A request therefore waits until the core has closed any earlier one.
  assign core_running = core_up && active_sync;
  assign start = reg_req && !request && !acknowledge && !cancelled && core_running && !acknowledge_sync;
  assign complete = request && core_running && acknowledge_sync;
  assign resume = cancelled && core_running;

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      cancelled <= 1'b0;
      acknowledge <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (!core_running || acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && !core_running) begin
        cancelled <= 1'b1;
      end else if (core_running) begin
        cancelled <= 1'b0;
      end

      if (complete || resume) begin
        acknowledge <= 1'b1;
      end else if (!reg_req) begin
        acknowledge <= 1'b0;
      end

      // An acknowledge held through a core reset shows again after it with
      // data 0, as for a transfer that the reset cancelled
      if (complete) begin
        reg_rdata <= core_read_data;
      end else if (resume || !core_up) begin
        reg_rdata <= '0;
      end
    end
  end

  // Both resets clear the acknowledge at once. An acknowledge held through
  // a core reset shows again only once the core runs, since with a slow clk
  // our copy of the pin is released well before the core leaves reset.
  assign reg_ack = acknowledge && rst_n && core_running;

  // Request fields, stable while the request is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_we;
      request_index <= index;
      request_data <= reg_wdata;
    end
  end

endmodule
