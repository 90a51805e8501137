// Loei-LVX shared constants
package lvx_pkg;

  // Tile size in rows, 256 to 512
  localparam int TILE_ROWS = 512;
  localparam int TILE_BITS = $clog2(TILE_ROWS);
  localparam int BEATS_PER_TILE = TILE_ROWS / 16;

  localparam int LANES = 4;
  localparam int SLOTS = 8;
  localparam int LISTS = 3;
  localparam int PASSES = 4;

  // Queue entries and record limits
  localparam int PARENT_BITS = 16;
  localparam int MULTIPASS_MAX_PARENTS = 1023;
  localparam int RECORDS = 512;

  // Lane modes as programmed
  localparam logic [3:0] MODE_NONE = 4'd0;
  localparam logic [3:0] MODE_PARENT = 4'd1;
  localparam logic [3:0] MODE_CHILD0 = 4'd2;
  localparam logic [3:0] MODE_CHILD1 = 4'd3;
  localparam logic [3:0] MODE_CHILD2 = 4'd4;
  localparam logic [3:0] MODE_POSITION = 4'd5;

  // Slot bus modes of a partition
  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_GATHER = 2'd1;
  localparam logic [1:0] SLOT_POSITION = 2'd2;

  // Register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_PARENTS = 8'h08;
  localparam logic [7:0] ADDR_JOB = 8'h0C;
  localparam logic [7:0] ADDR_MODE0 = 8'h10;
  localparam logic [7:0] ADDR_MODE1 = 8'h14;
  localparam logic [7:0] ADDR_MODE2 = 8'h18;
  localparam logic [7:0] ADDR_MODE3 = 8'h1C;
  localparam logic [7:0] ADDR_BEATS = 8'h20;

endpackage
