// Replay recorder and reader with the two record buffers.
// In the first pass of a multi-pass job every beat is written as one record
// in its first cycle in I0, records 0 to 255 into buffer 0 and 256 to 511
// into buffer 1.
// In a replayed pass the reader fetches the records in order, one a cycle,
// and decodes each into a register: the valid slots and the slots where the
// parent changes, which is all the assigner needs to find the queue entries.
// A buffer keeps its read data until its next access, so a fetched record
// waits on the read port while the decode register is full.
module lvx_replay
  import lvx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // job and pass control
  input  logic          job_start,
  input  logic          pass_begin,
  input  logic [2:0]    job_passes,
  input  logic          pass_replay,

  // records of beats new in I0, from the expansion stage
  input  logic          i0_fresh,
  input  logic [127:0]  record_data,
  output logic [9:0]    record_count,

  // records read by the assigner
  output logic          record_valid,
  output logic          record_last,
  output logic [7:0]    record_slots,
  output logic [7:0]    record_change,
  output logic [3:0]    record_jump,
  output logic          record_restart,
  input  logic          record_take
);

  localparam int COMPARE_BITS = $clog2(MULTIPASS_MAX_PARENTS + 1);

  logic flush;
  logic record_pass;
  logic write;

  assign flush = job_start || pass_begin;
  assign record_pass = (job_passes > 3'd1) && !pass_replay;
  assign write = record_pass && i0_fresh && (record_count < 10'(RECORDS));

  // records of the first pass
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      record_count <= '0;
    end else if (write) begin
      record_count <= record_count + 10'd1;
    end
  end

  // fetch
  logic       fetched;
  logic       fetched_buffer;
  logic       fetched_last;
  logic [9:0] fetch_index;
  logic       decode;
  logic       fetch;
  logic       decoded;

  assign decode = fetched && (!decoded || record_take);
  assign fetch = pass_replay && (fetch_index < record_count) && (!fetched || decode);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetched <= 1'b0;
      fetch_index <= '0;
    end else begin
      if (fetch) begin
        fetched <= 1'b1;
        fetch_index <= fetch_index + 10'd1;
      end else if (decode) begin
        fetched <= 1'b0;
      end
    end
  end

  // The fetched record is the one below fetch_index, and no record is
  // written in a replayed pass, so its buffer and end follow from the count.
  assign fetched_buffer = fetch_index[8] ^ (fetch_index[7:0] == 8'd0);
  assign fetched_last = fetch_index == record_count;

  // buffers
  logic [1:0]        buffer_enable;
  logic [1:0][127:0] buffer_data;
  logic [7:0]        address;

  assign address = record_pass ? record_count[7:0] : fetch_index[7:0];

  for (genvar b = 0; b < 2; b++) begin : g_enable
    assign buffer_enable[b] = (write && (record_count[8] == b[0])) || (fetch && (fetch_index[8] == b[0]));
  end

  lvx_sram_256x128 u_buffer0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (write),
    .address    (address),
    .write_data (record_data),
    .read_data  (buffer_data[0])
  );

  lvx_sram_256x128 u_buffer1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (write),
    .address    (address),
    .write_data (record_data),
    .read_data  (buffer_data[1])
  );

  // decode
  logic [127:0]                 record;
  logic [7:0]                   slots;
  logic [7:0][COMPARE_BITS-1:0] parent;
  logic [COMPARE_BITS-1:0]      final_parent;
  logic [COMPARE_BITS-1:0]      last_parent;
  logic [7:0]                   change;
  logic                         started;

  assign record = buffer_data[fetched_buffer];

  always_comb begin
    final_parent = '0;
    for (int s = 0; s < 8; s++) begin
      slots[s] = record[16*s + 15];
      parent[s] = record[16*s +: COMPARE_BITS];
      if (slots[s]) begin
        final_parent = parent[s];
      end
    end
  end

  assign change[0] = slots[0] && started && (parent[0] != last_parent);

  for (genvar s = 1; s < 8; s++) begin : g_change
    assign change[s] = slots[s] && (parent[s] != parent[s-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decoded <= 1'b0;
      started <= 1'b0;
      last_parent <= '0;
    end else if (decode) begin
      decoded <= 1'b1;
      if (slots[0]) begin
        started <= 1'b1;
        last_parent <= final_parent;
      end
    end else if (record_take) begin
      decoded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      record_slots <= slots;
      record_change <= change;
      record_jump <= 4'($countones(change));
      record_restart <= !started || (parent[0] != last_parent);
      record_last <= fetched_last;
    end
  end

  assign record_valid = pass_replay && decoded;

endmodule
