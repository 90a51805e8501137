// Validity bits of the rows held in the eight banks
module lvx_gather_valid
  import lvx_pkg::*;
(
  input  logic            clk,
  input  logic            write_enable,
  input  logic [6:0]      write_address,
  input  logic [7:0]      write_valid,
  input  logic [7:0][6:0] read_address,
  output logic [7:0]      read_valid
);

  // With 256-row tiles, word bit 5 is always 0 and is left out of the index.
  localparam int ROW_WORD_BITS = TILE_BITS - 3;
  localparam int WORDS = 2 << ROW_WORD_BITS;

  logic [7:0][WORDS-1:0]       bits;
  logic [ROW_WORD_BITS:0]      write_word;
  logic [7:0][ROW_WORD_BITS:0] read_word;

  assign write_word = {write_address[6], write_address[ROW_WORD_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (write_enable) begin
      for (int bank = 0; bank < 8; bank++) begin
        bits[bank][write_word] <= write_valid[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_word[bank] = {read_address[bank][6], read_address[bank][ROW_WORD_BITS-1:0]};
      read_valid[bank] = bits[bank][read_word[bank]];
    end
  end

endmodule
