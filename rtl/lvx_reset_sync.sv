// Reset synchronizer, asserting at once and releasing on the second edge
module lvx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end
  end

endmodule
