// Reset registers of the top, against their synchronizer
module lvx_core_reset_check (
  input logic clk,
  input logic arst_n
);

  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  logic       power_up = 1'b1;

  lvx_core_reset dut (.*);

  // The pin is low at power-up
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!arst_n);
    end
  end

  // A register that is high has the synchronizer's output high at its D, so
  // no clock edge lowers it: it falls only through its clear, with the pin
  always_comb begin
    if (core_rst_n || lane_rst_n != '0) begin
      assert (dut.core_up);
    end
  end

endmodule
