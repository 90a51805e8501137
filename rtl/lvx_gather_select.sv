// Slot register and bank read select of one lane.
// The slot bus is registered at every edge (I2). In the next cycle each bank
// takes the word of the non-null gather slot that addresses it and is read,
// and the validity bit of that word is registered with the slot fields (I3).
// Slots that share a bank always share its word, so the addresses of the
// matching slots are merged with an OR.
module lvx_gather_select
  import lvx_pkg::*;
(
  input  logic            clk,
  input  logic [1:0]      slot_mode,
  input  logic [7:0]      slot_null,
  input  logic [79:0]     slot_index,
  input  logic [31:0]     slot_base,
  output logic [7:0]      read_enable,
  output logic [7:0][6:0] read_address,
  input  logic [7:0]      read_valid,
  output logic            pick_gather,
  output logic [7:0]      pick_null,
  output logic [79:0]     pick_index,
  output logic [7:0]      pick_head,
  output logic [31:9]     pick_base,
  output logic [7:0]      pick_valid
);

  logic [1:0]  mode;
  logic [7:0]  null_slot;
  logic [79:0] index;
  logic [31:0] base;
  logic        gather;
  logic        position;
  logic [7:0]  hit [8];
  logic [79:0] index_next;

  // Slot register (I2)
  always_ff @(posedge clk) begin
    mode <= slot_mode;
    null_slot <= slot_null;
    index <= slot_index;
    base <= slot_base;
  end

  assign gather = mode == SLOT_GATHER;
  assign position = mode == SLOT_POSITION;

  // Bank read select
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_address[bank] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        hit[bank][slot] = gather && !null_slot[slot] && index[10*slot +: 3] == 3'(bank);
        read_address[bank] |= hit[bank][slot] ? index[10*slot+3 +: 7] : 7'd0;
      end
      read_enable[bank] = |hit[bank];
    end
  end

  // Low part of the position
  // A position slot keeps the low nine bits of its sum and their carry in
  // the index field, so that I4 only has to add the carry to the base.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (position) begin
        index_next[10*slot +: 10] = 10'(index[10*slot+9] ? base[8:0] : 9'd0) + 10'(index[10*slot +: 9]);
      end else begin
        index_next[10*slot +: 10] = index[10*slot +: 10];
      end
    end
  end

  // Select register (I3)
  always_ff @(posedge clk) begin
    pick_gather <= gather;
    pick_null <= null_slot | {8{!(gather || position)}};
    pick_index <= index_next;
    for (int slot = 0; slot < 8; slot++) begin
      pick_head[slot] <= index[10*slot+9];
    end
    pick_base <= base[31:9];
    pick_valid <= read_valid;
  end

endmodule
