// Crossbar and output register of one lane.
// Each slot takes the data of the bank it reads, or for position mode its
// position, whose low nine bits and carry come from I3. Null slots are forced
// to data 0 before the output register, which loads at every edge (I4).
module lvx_gather_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][63:0] bank_data,
  input  logic             pick_gather,
  input  logic [7:0]       pick_null,
  input  logic [79:0]      pick_index,
  input  logic [7:0]       pick_head,
  input  logic [31:9]      pick_base,
  input  logic [7:0]       pick_valid,
  output logic [511:0]     row_data,
  output logic [7:0]       row_null
);

  logic [32:9]  base_next;
  logic [2:0]   bank [8];
  logic [32:9]  upper [8];
  logic [63:0]  value [8];
  logic [7:0]   data_null;
  logic [511:0] data_next;
  logic [511:0] row_out;
  logic [7:0]   null_out;

  // Base plus one carry
  assign base_next = 24'(pick_base) + 24'd1;

  // Slot values
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      bank[slot] = pick_index[10*slot +: 3];
      if (!pick_head[slot]) begin
        upper[slot] = '0;
      end else if (pick_index[10*slot+9]) begin
        upper[slot] = base_next;
      end else begin
        upper[slot] = 24'(pick_base);
      end
      if (pick_gather) begin
        value[slot] = bank_data[bank[slot]];
      end else begin
        value[slot] = 64'({upper[slot], pick_index[10*slot +: 9]});
      end
      data_null[slot] = pick_null[slot] || (pick_gather && !pick_valid[bank[slot]]);
      data_next[64*slot +: 64] = data_null[slot] ? 64'd0 : value[slot];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out <= '0;
      null_out <= '1;
    end else begin
      row_out <= data_next;
      null_out <= data_null;
    end
  end

  // rst_n clears with the top's reset pin, so the rows are empty from then on
  assign row_data = row_out & {512{rst_n}};
  assign row_null = null_out | {8{!rst_n}};

endmodule
