// Gather partition: one 64-bit column lane of the unit.
// Column beats are captured from the load bus and written into eight banks,
// bank b holding the rows with row mod 8 = b of both tile buffers. Slots
// sampled at edge r read the banks at edge r+1 and leave on row_data from
// edge r+2.
module lvx_gather (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ld_sel,
  input  logic          ld_wbuf,
  input  logic [4:0]    ld_wbeat,
  input  logic [1023:0] ld_tdata,
  input  logic [15:0]   ld_tuser,
  input  logic [1:0]    slot_mode,
  input  logic [7:0]    slot_null,
  input  logic [79:0]   slot_index,
  input  logic [31:0]   slot_base,
  output logic [511:0]  row_data,
  output logic [7:0]    row_null,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  logic             write_enable;
  logic [6:0]       write_address;
  logic [511:0]     write_data;
  logic [7:0]       write_valid;
  logic [7:0]       read_enable;
  logic [7:0][6:0]  read_address;
  logic [7:0]       read_valid;
  logic [7:0][63:0] bank_data;
  logic             pick_gather;
  logic [7:0]       pick_null;
  logic [79:0]      pick_index;
  logic [7:0]       pick_head;
  logic [31:9]      pick_base;
  logic [7:0]       pick_valid;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Capture and bank write
  lvx_gather_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ld_sel       (ld_sel),
    .ld_wbuf      (ld_wbuf),
    .ld_wbeat     (ld_wbeat),
    .ld_tdata     (ld_tdata),
    .ld_tuser     (ld_tuser),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_valid  (write_valid)
  );

  lvx_gather_valid u_valid (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_valid  (write_valid),
    .read_address (read_address),
    .read_valid   (read_valid)
  );

  // Banks
  lvx_rf_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (bank_data[0]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[63:0])
  );

  lvx_rf_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (bank_data[1]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[127:64])
  );

  lvx_rf_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (bank_data[2]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[191:128])
  );

  lvx_rf_128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (bank_data[3]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[255:192])
  );

  lvx_rf_128x64 u_bank4 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_address (read_address[4]),
    .read_data    (bank_data[4]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[319:256])
  );

  lvx_rf_128x64 u_bank5 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_address (read_address[5]),
    .read_data    (bank_data[5]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[383:320])
  );

  lvx_rf_128x64 u_bank6 (
    .clk          (clk),
    .read_enable  (read_enable[6]),
    .read_address (read_address[6]),
    .read_data    (bank_data[6]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[447:384])
  );

  lvx_rf_128x64 u_bank7 (
    .clk          (clk),
    .read_enable  (read_enable[7]),
    .read_address (read_address[7]),
    .read_data    (bank_data[7]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[511:448])
  );

  // Slot register and read select
  lvx_gather_select u_select (
    .clk         (clk),
    .slot_mode   (slot_mode),
    .slot_null   (slot_null),
    .slot_index  (slot_index),
    .slot_base   (slot_base),
    .read_enable (read_enable),
    .read_address(read_address),
    .read_valid  (read_valid),
    .pick_gather (pick_gather),
    .pick_null   (pick_null),
    .pick_index  (pick_index),
    .pick_head   (pick_head),
    .pick_base   (pick_base),
    .pick_valid  (pick_valid)
  );

  // Crossbar and output register
  lvx_gather_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_data  (bank_data),
    .pick_gather(pick_gather),
    .pick_null  (pick_null),
    .pick_index (pick_index),
    .pick_head  (pick_head),
    .pick_base  (pick_base),
    .pick_valid (pick_valid),
    .row_data   (row_data),
    .row_null   (row_null)
  );

endmodule
