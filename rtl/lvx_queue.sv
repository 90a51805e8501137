// Parent queue between the length unit and the slot assigner.
// Ten entries form a ring written at the tail, up to four a cycle, and the
// assigner and the expansion stage read them in place by absolute index.
// Counts are kept up to 31 and lengths up to 16, which is all the assigner
// needs of an entry before it has been the head for a cycle. A count of 31
// stands for 31 or more, and such a long entry has its full count in one of
// two long-count registers, taken and freed in queue order.
module lvx_queue
  import lvx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,

  // pass
  input  logic [63:0]            job_modes,
  input  logic [1:0]             pass_number,

  // length unit
  input  logic [3:0]             push_valid,
  input  logic [63:0]            push_parent,
  input  logic [19:0]            push_count,
  input  logic [3:0]             push_long,
  input  logic [30:0]            push_full,
  input  logic [383:0]           push_start,
  input  logic [59:0]            push_length,
  output logic [3:0]             queue_space,
  output logic [1:0]             long_free,

  // the head has left a long entry behind, from the assigner
  input  logic                   long_release,
  output logic [30:0]            long_head_count,

  // free entries after this edge, from the assigner
  input  logic [3:0]             space_next,

  // entries
  output logic [9:0][15:0]       q_parent,
  output logic [9:0][4:0]        q_count,
  output logic [9:0][2:0][30:0]  q_start,
  output logic [9:0][2:0][4:0]   q_length,
  output logic [9:0]             q_wide
);

  localparam int ENTRIES = 10;

  // A beat spans at most eight entries. When no entry after its first is
  // more than WIDE_GAP rows or parents beyond the one before, the beat's rows
  // lie within 7 * WIDE_GAP + 7 < TILE_ROWS of each other and never two
  // tiles apart.
  localparam int WIDE_GAP = (TILE_ROWS - 8) / 7;

  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] tail_next;
  logic [2:0]         push_number;

  // tail pointer, one-hot
  always_comb begin
    push_number = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i]) begin
        push_number = 3'(i + 1);
      end
    end
  end

  always_comb begin
    tail_next = tail;
    for (int j = 0; j < ENTRIES; j++) begin
      for (int n = 1; n <= 4; n++) begin
        if (push_number == 3'(n)) begin
          tail_next[j] = tail[(j - n + ENTRIES) % ENTRIES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail <= ENTRIES'(1);
    end else begin
      tail <= tail_next;
    end
  end

  // free entries after this edge, counted by the assigner
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_space <= 4'(ENTRIES);
    end else begin
      queue_space <= space_next;
    end
  end

  // Long counts. The length unit pushes at most one long entry a cycle, and
  // only while long_free is above 0.
  logic [1:0][30:0] long_count;
  logic             long_tail;
  logic             long_head;
  logic [1:0]       long_used;
  logic             long_push;

  always_comb begin
    long_push = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i] && push_long[i]) begin
        long_push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      long_tail <= 1'b0;
      long_head <= 1'b0;
      long_used <= 2'd0;
    end else begin
      if (long_push) begin
        long_tail <= !long_tail;
      end
      if (long_release) begin
        long_head <= !long_head;
      end
      long_used <= long_used + 2'(long_push) - 2'(long_release);
    end
  end

  always_ff @(posedge clk) begin
    if (long_push) begin
      long_count[long_tail] <= push_full;
    end
  end

  assign long_free = 2'd2 - long_used;
  assign long_head_count = long_count[long_head];

  // entries pushed in the previous cycle
  logic [ENTRIES-1:0] pushed;
  logic [ENTRIES-1:0] pushed_next;

  always_comb begin
    pushed_next = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (push_valid[i] && tail[(j - i + ENTRIES) % ENTRIES]) begin
          pushed_next[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pushed <= '0;
    end else begin
      pushed <= pushed_next;
    end
  end

  // sources that the lanes of this pass read
  logic [3:0] used;

  always_comb begin
    used = '0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (job_modes[16*pass_number + 4*k +: 4] == MODE_PARENT + 4'(c)) begin
          used[c] = 1'b1;
        end
      end
    end
  end

  // Wide step into every entry from the one before it in the ring. It is
  // found in the cycle after the push and stored, since the entry before is
  // freed first.
  // Starts and parents never fall along the ring, so the gap is the low
  // bits' difference when the high bits agree, or that plus one block when
  // they differ by one, and wide otherwise.
  localparam int LOW_BITS = $clog2(WIDE_GAP + 1) + 1;

  function automatic logic beyond(input logic [30:0] later, input logic [30:0] earlier);
    logic [30-LOW_BITS:0] later_high;
    logic [30-LOW_BITS:0] earlier_high;
    logic [LOW_BITS:0]    gap;
    logic                 same;
    logic                 next;
    later_high = later[30:LOW_BITS];
    earlier_high = earlier[30:LOW_BITS];
    same = (later_high == earlier_high);
    next = (later_high == earlier_high + 1'b1);
    gap = {1'b0, later[LOW_BITS-1:0]} - {1'b0, earlier[LOW_BITS-1:0]} + (next ? (LOW_BITS+1)'(1 << LOW_BITS) : '0);
    return !((same || next) && (gap <= (LOW_BITS+1)'(WIDE_GAP)));
  endfunction

  logic [ENTRIES-1:0] step_wide;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_step
    localparam int BEFORE = (j + ENTRIES - 1) % ENTRIES;
    logic [3:0] gap_wide;

    assign gap_wide[0] = beyond(31'(q_parent[j]), 31'(q_parent[BEFORE]));

    for (genvar l = 0; l < LISTS; l++) begin : g_list
      assign gap_wide[l+1] = beyond(q_start[j][l], q_start[BEFORE][l]);
    end

    assign step_wide[j] = |(gap_wide & used);
  end

  // entry writes
  logic [ENTRIES-1:0] wide_stored;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic [3:0]       port_place;
    logic             write;
    logic [15:0]      parent_in;
    logic [4:0]       count_in;
    logic [2:0][30:0] start_in;
    logic [2:0][4:0]  length_in;

    for (genvar i = 0; i < 4; i++) begin : g_port
      assign port_place[i] = tail[(j - i + ENTRIES) % ENTRIES];
    end

    // The data follow the tail alone, and so does the gate: every free
    // entry within reach of the push ports loads in every cycle, whether it
    // is pushed or not. A free entry is read by nothing until it is pushed,
    // and the push port's valid bits come too late for a clock gate.
    logic [3:0] port_free;

    for (genvar i = 0; i < 4; i++) begin : g_free
      assign port_free[i] = port_place[i] && 4'(i) < queue_space;
    end

    assign write = |port_free;

    always_comb begin
      parent_in = '0;
      count_in = '0;
      start_in = '0;
      length_in = '0;
      for (int i = 0; i < 4; i++) begin
        if (port_place[i]) begin
          parent_in = parent_in | push_parent[16*i +: 16];
          count_in = count_in | push_count[5*i +: 5];
          for (int l = 0; l < LISTS; l++) begin
            start_in[l] = start_in[l] | push_start[96*i + 32*l +: 31];
          end
          length_in = length_in | push_length[15*i +: 15];
        end
      end
    end

    // The length unit's push port comes late, so each entry loads through a
    // clock gate rather than an enable on every flop.
    logic entry_clk;

    lvx_icg u_entry_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    logic [15:0]      parent_q;
    logic [4:0]       count_q;
    logic [2:0][30:0] start_q;
    logic [2:0][4:0]  length_q;

    always_ff @(posedge entry_clk) begin
      parent_q <= parent_in;
      count_q <= count_in;
      start_q <= start_in;
      length_q <= length_in;
    end

    assign q_parent[j] = parent_q;
    assign q_count[j] = count_q;
    assign q_start[j] = start_q;
    assign q_length[j] = length_q;

    always_ff @(posedge clk) begin
      if (pushed[j]) begin
        wide_stored[j] <= step_wide[j];
      end
    end

    assign q_wide[j] = pushed[j] ? step_wide[j] : wide_stored[j];
  end

endmodule
