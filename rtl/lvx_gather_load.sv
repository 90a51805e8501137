// Load capture and bank write of one lane.
// The load bus is captured into a clock-gated register at the edge where
// ld_sel is high. The 16 rows are then written over the next two edges,
// rows 0 to 7 of the beat first, one row into each bank per edge.
module lvx_gather_load
  import lvx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ld_sel,
  input  logic          ld_wbuf,
  input  logic [4:0]    ld_wbeat,
  input  logic [1023:0] ld_tdata,
  input  logic [15:0]   ld_tuser,
  output logic          write_enable,
  output logic [6:0]    write_address,
  output logic [511:0]  write_data,
  output logic [7:0]    write_valid
);

  localparam int BEAT_BITS = $clog2(BEATS_PER_TILE);

  logic                 capture_clk;
  logic [1023:0]        capture_data;
  logic [15:0]          capture_valid;
  logic                 capture_buffer;
  logic [BEAT_BITS-1:0] capture_beat;
  logic                 write_low;
  logic                 write_high;
  logic [5:0]           row_word;

  // Capture register
  lvx_icg u_icg (
    .clk        (clk),
    .enable     (ld_sel),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= ld_tdata;
    capture_valid <= ld_tuser;
    capture_buffer <= ld_wbuf;
    capture_beat <= ld_wbeat[BEAT_BITS-1:0];
  end

  // Write phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= ld_sel;
      write_high <= write_low;
    end
  end

  // Bank write port
  assign row_word = 6'({capture_beat, write_high});
  assign write_enable = write_low | write_high;
  assign write_address = {capture_buffer, row_word};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (write_high) begin
        write_data[64*bank +: 64] = capture_data[64*(bank+8) +: 64];
        write_valid[bank] = capture_valid[bank+8];
      end else begin
        write_data[64*bank +: 64] = capture_data[64*bank +: 64];
        write_valid[bank] = capture_valid[bank];
      end
    end
  end

endmodule
