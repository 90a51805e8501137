// Register port bridge, reg_clk side.
// A host request is held in reg_clk flops and forwarded as a level to the
// core, which performs it once and answers with an acknowledge level. We also
// watch a synchronized copy of the core's "out of reset" flag. A core reset
// during a transfer withdraws the request, and the host is acknowledged with
// data 0 once the core runs again.
module lvx_reg_bridge
  import lvx_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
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
  assign start = reg_req && !request && !reg_ack && !cancelled && active_sync && !acknowledge_sync;
  assign complete = request && active_sync && acknowledge_sync;
  assign resume = cancelled && active_sync;

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      cancelled <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (!active_sync || acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && !active_sync) begin
        cancelled <= 1'b1;
      end else if (active_sync) begin
        cancelled <= 1'b0;
      end

      if (complete || resume) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end

      if (complete) begin
        reg_rdata <= core_read_data;
      end else if (resume) begin
        reg_rdata <= '0;
      end
    end
  end

  // Request fields, stable while the request is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_we;
      request_index <= index;
      request_data <= reg_wdata;
    end
  end

endmodule
