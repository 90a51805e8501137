// Row control, delayed to leave with the partitions' output registers.
// row_valid is gated with the reset register, which clears with the pin.
module lvx_rowctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       piece_valid,
  input  logic [7:0] piece_mask,
  input  logic       piece_last,
  input  logic [1:0] piece_pass,
  output logic       row_valid,
  output logic [7:0] row_mask,
  output logic       row_last,
  output logic [1:0] row_pass
);

  logic [2:0]       valid;
  logic [2:0][7:0]  mask;
  logic [2:0]       last;
  logic [2:0][1:0]  pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      mask <= '0;
      last <= '0;
      pass <= '0;
    end else begin
      valid <= {valid[1:0], piece_valid};
      mask <= {mask[1:0], piece_mask};
      last <= {last[1:0], piece_last};
      pass <= {pass[1:0], piece_pass};
    end
  end

  assign row_valid = valid[2] && rst_n;
  assign row_mask = mask[2];
  assign row_last = last[2];
  assign row_pass = pass[2];

endmodule
