// Column decoder: each lane's tiles in job, pass and tile order, started only on ld_want
module lvx_column_decoder
  import lvx_ref_pkg::*;
  import lvx_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          ld_tvalid,
  input  logic          ld_tready,
  output logic [1023:0] ld_tdata,
  output logic [15:0]   ld_tuser,
  output logic [1:0]    ld_tdest,
  output logic          ld_tlast,
  input  logic [3:0]    ld_want
);

  localparam int POLICY_PRIORITY = 0;
  localparam int POLICY_ROUND_ROBIN = 1;
  localparam int POLICY_RANDOM = 2;

  lvx_tile_queue lanes[LANES];
  lvx_random random;
  int unsigned started_limit;
  int unsigned remaining[int unsigned];

  // Sending style
  int policy;
  int unsigned priority_order[LANES];
  bit whole_tile;
  bit eager;
  int unsigned idle_percent;
  bit paused;
  bit eager_start;
  bit hold_tile_end;
  int unsigned quiet_cycles;
  int unsigned tile_end_holds;
  bit checks_on;

  // Lane state as seen from the pins
  bit in_progress[LANES];
  bit accepted_before[LANES];
  int unsigned next_beat[LANES];
  bit presenting;
  int unsigned last_lane;
  logic [3:0] want_seen;
  bit start_taken[LANES];
  int unsigned beats_accepted;
  int unsigned tiles_accepted;

  initial begin
    ld_tvalid = 1'b0;
    ld_tdata = '0;
    ld_tuser = '0;
    ld_tdest = '0;
    ld_tlast = 1'b0;
    random = new(64'hDEC0DE);
    foreach (lanes[k]) lanes[k] = new();
    started_limit = 0;
    policy = POLICY_ROUND_ROBIN;
    foreach (priority_order[k]) priority_order[k] = k;
    whole_tile = 0;
    eager = 0;
    idle_percent = 0;
    paused = 0;
    eager_start = 0;
    hold_tile_end = 0;
    quiet_cycles = 0;
    tile_end_holds = 0;
    checks_on = 0;
    presenting = 0;
    last_lane = 0;
    want_seen = '0;
    beats_accepted = 0;
    tiles_accepted = 0;
    foreach (in_progress[k]) begin
      in_progress[k] = 0;
      accepted_before[k] = 0;
      start_taken[k] = 0;
      next_beat[k] = 0;
    end
  end

  function automatic void seed(bit [63:0] value);
    random = new(value ^ 64'hDEC0DE);
  endfunction

  function automatic void set_priority(int unsigned first, int unsigned second, int unsigned third, int unsigned fourth);
    policy = POLICY_PRIORITY;
    priority_order[0] = first;
    priority_order[1] = second;
    priority_order[2] = third;
    priority_order[3] = fourth;
  endfunction

  function automatic void add(lvx_job job, int unsigned job_index);
    int unsigned count;
    count = 0;
    for (int unsigned pass = 0; pass < job.passes; pass++)
      for (int unsigned lane = 0; lane < LANES; lane++)
        for (int unsigned t = 0; t < job.tiles(pass, lane); t++) begin
          lvx_tile tile;
          lvx_tile_queue queue;
          tile = new(job_index, pass, lane, t, job.column_rows(pass, lane), job.columns[pass][lane]);
          queue = lanes[lane];
          queue.tiles.push_back(tile);
          count++;
        end
    remaining[job_index] = count;
  endfunction

  function automatic void job_started(int unsigned job_index);
    started_limit = job_index + 1;
  endfunction

  function automatic bit done(int unsigned job_index);
    return !remaining.exists(job_index) || remaining[job_index] == 0;
  endfunction

  function automatic bit lane_busy(int unsigned lane);
    return in_progress[lane];
  endfunction

  // A lane may start its next tile only when that tile's job has been started
  function automatic bit tile_ready(int unsigned lane, int unsigned position);
    lvx_tile_queue queue;
    queue = lanes[lane];
    return queue.tiles.size() > position && queue.tiles[position].job_index < started_limit;
  endfunction

  // The last beat of lane 0's first tile of a job
  function automatic bit holds_tile_end();
    lvx_tile_queue queue;
    lvx_tile tile;
    queue = lanes[0];
    tile = queue.tiles[0];
    return tile.number == 0 && tile.pass == 0 && next_beat[0] == tile.beats - 1;
  endfunction

  function automatic void drive_beat(int unsigned lane);
    lvx_tile_queue queue;
    lvx_tile tile;
    int unsigned beat;
    queue = lanes[lane];
    tile = queue.tiles[0];
    beat = in_progress[lane] ? next_beat[lane] : 0;
    for (int unsigned j = 0; j < 16; j++) begin
      int unsigned row;
      row = tile.first_row + 16 * beat + j;
      if (row < tile.first_row + tile.rows) begin
        ld_tdata[64*j +: 64] = tile.column.data[row];
        ld_tuser[j] = tile.column.valid[row];
      end else begin
        ld_tdata[64*j +: 64] = random.next();
        ld_tuser[j] = random.chance(50);
      end
    end
    ld_tdest = 2'(lane);
    ld_tlast = (beat == tile.beats - 1);
    ld_tvalid = 1'b1;
    presenting = 1;
    last_lane = lane;
  endfunction

  always @(negedge rst_n) begin
    foreach (lanes[k]) begin
      lvx_tile_queue queue;
      queue = lanes[k];
      queue.tiles.delete();
      in_progress[k] = 0;
      accepted_before[k] = 0;
      next_beat[k] = 0;
    end
    remaining.delete();
    presenting = 0;
    ld_tvalid = 1'b0;
  end

  always @(negedge clk) begin
    bit eligible[LANES];
    bit any_eligible;
    int lane_in_tile;
    int chosen;
    logic [3:0] want_before;

    want_before = want_seen;
    want_seen = ld_want;
    if (!rst_n) begin
      ld_tvalid = 1'b0;
    end else begin
      if (checks_on)
        for (int unsigned k = 0; k < LANES; k++) begin
          if (ld_want[k] === 1'b1 && !tile_ready(k, in_progress[k] ? 1 : 0))
            fail($sformatf("ld_want[%0d] is high but lane %0d has no next tile of a started job", k, k));
          if (want_before[k] === 1'b1 && ld_want[k] === 1'b0 && !start_taken[k])
            fail($sformatf("ld_want[%0d] fell without a tile start accepted on lane %0d", k, k));
        end

      if (!presenting) begin
        lane_in_tile = -1;
        any_eligible = 0;
        // An eager decoder also offers a lane's next beat in the cycle after that lane took one
        for (int unsigned k = 0; k < LANES; k++) begin
          eligible[k] = !accepted_before[k] && (in_progress[k] || (ld_want[k] === 1'b1 && tile_ready(k, 0)));
          if (eager && in_progress[k]) eligible[k] = 1;
          if (eager_start && !in_progress[k] && ld_want[k] === 1'b1 && tile_ready(k, 0)) eligible[k] = 1;
          if (hold_tile_end && k == 0 && in_progress[k] && holds_tile_end() && quiet_cycles < 10) begin
            tile_end_holds++;
            eligible[k] = 0;
          end
          if (in_progress[k]) lane_in_tile = k;
        end
        if (whole_tile && lane_in_tile >= 0)
          for (int k = 0; k < LANES; k++)
            if (k != lane_in_tile) eligible[k] = 0;
        foreach (eligible[k]) any_eligible |= eligible[k];

        chosen = -1;
        if (any_eligible && !paused && !random.chance(idle_percent)) begin
          case (policy)
            POLICY_PRIORITY:
              for (int unsigned i = 0; i < LANES; i++)
                if (chosen < 0 && eligible[priority_order[i]]) chosen = priority_order[i];
            POLICY_ROUND_ROBIN:
              for (int unsigned i = 1; i <= LANES; i++)
                if (chosen < 0 && eligible[(last_lane + i) % LANES]) chosen = (last_lane + i) % LANES;
            default: begin
              int unsigned pick;
              pick = random.below(LANES);
              for (int unsigned i = 0; i < LANES; i++)
                if (chosen < 0 && eligible[(pick + i) % LANES]) chosen = (pick + i) % LANES;
            end
          endcase
        end

        if (chosen >= 0) begin
          drive_beat(chosen);
        end else begin
          ld_tvalid = 1'b0;
          ld_tdest = 2'(random.below(LANES));
        end
      end
    end
  end

  always @(posedge clk) begin
    int unsigned dest;
    bit expected_ready;
    bit accepted;

    if (rst_n) begin
      dest = 32'(ld_tdest);
      expected_ready = (in_progress[dest] || want_seen[dest]) && !accepted_before[dest];
      if (checks_on) begin
        if (ld_want !== want_seen)
          fail($sformatf("ld_want changed from %b to %b inside a cycle", want_seen, ld_want));
        if (ld_tready !== expected_ready)
          fail($sformatf("ld_tready is %b for lane %0d, expected %b (tile started %0d, ld_want %b, beat accepted before %0d)",
                         ld_tready, dest, expected_ready, in_progress[dest], want_seen, accepted_before[dest]));
      end

      accepted = ld_tvalid && ld_tready === 1'b1;
      foreach (accepted_before[k]) accepted_before[k] = accepted && dest == k;
      foreach (start_taken[k]) start_taken[k] = accepted && dest == k && !in_progress[k];
      if (accepted) begin
        lvx_tile_queue queue;
        lvx_tile tile;
        queue = lanes[dest];
        tile = queue.tiles[0];
        presenting = 0;
        beats_accepted++;
        if (!in_progress[dest]) begin
          in_progress[dest] = 1;
          next_beat[dest] = 0;
        end
        next_beat[dest]++;
        if (ld_tlast) begin
          void'(queue.tiles.pop_front());
          in_progress[dest] = 0;
          tiles_accepted++;
          remaining[tile.job_index]--;
        end
      end
    end
  end

endmodule
