// Rows of a partition after a cycle in reset
module lvx_row_gate_check (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0][63:0] bank_data,
  input logic             pick_gather,
  input logic [7:0]       pick_null,
  input logic [79:0]      pick_index,
  input logic [7:0]       pick_head,
  input logic [31:9]      pick_base,
  input logic [7:0]       pick_valid
);

  logic [511:0] row_data;
  logic [7:0]   row_null;
  logic         was_reset = 1'b0;

  lvx_gather_xbar dut (.*);

  always_ff @(posedge clk) begin
    was_reset <= !rst_n;
  end

  // Whatever rst_n does next, an edge that saw it low leaves the rows empty,
  // so its rise changes no row
  always_comb begin
    if (was_reset) begin
      assert (row_data == '0);
      assert (row_null == '1);
    end
  end

endmodule
