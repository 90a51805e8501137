// Register port bridge, clk side
module lvx_reg_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic        active,
  output logic [15:0] read_data,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [15:0] access_data,
  input  logic [15:0] register_data
);

  logic request_sync;
  logic request_seen;
  logic take;

  lvx_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign take = request_sync && !request_seen;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
      active <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access <= take;
      acknowledge <= request_sync && (access || acknowledge);
      active <= 1'b1;
    end
  end

  // Request fields
  // The reg_clk side holds them from before it raises the request until
  // well after our acknowledge, so the access reads them straight across.
  assign access_write = request_write;
  assign access_index = request_index;
  assign access_data = request_data;

  // Read data is kept through a core reset so that the reg_clk side never
  // samples it while it changes.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_data;
    end
  end

endmodule
