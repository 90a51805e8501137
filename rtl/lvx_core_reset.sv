// Core reset: the pin's synchronizer and the reset registers that pass it on.
// The registers clear with the pin, so the port outputs that they gate fall
// at once, and release with the synchronizer. One register serves the top and
// one sits next to each lane.
module lvx_core_reset (
  input  logic       clk,
  input  logic       arst_n,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n
);

  logic core_up;

  lvx_reset_sync u_reset_sync (
    .clk   (clk),
    .arst_n(arst_n),
    .rst_n (core_up)
  );

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      core_rst_n <= 1'b0;
      lane_rst_n <= '0;
    end else begin
      core_rst_n <= core_up;
      lane_rst_n <= {4{core_up}};
    end
  end

endmodule
