// Host registers, status bits and the job copy taken at START
module lvx_regfile
  import lvx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [3:0]  access_index,
  input  logic [15:0] access_data,
  output logic [15:0] read_data,
  output logic        job_start,
  output logic [15:0] job_parents,
  output logic [1:0]  job_lists,
  output logic [2:0]  job_passes,
  output logic [63:0] job_modes,
  input  logic        job_done,
  input  logic        job_overflow,
  input  logic [15:0] beat_count,
  input  logic        order_error,
  input  logic        offset_error
);

  localparam logic [3:0] INDEX_CTRL = ADDR_CTRL[5:2];
  localparam logic [3:0] INDEX_STATUS = ADDR_STATUS[5:2];
  localparam logic [3:0] INDEX_PARENTS = ADDR_PARENTS[5:2];
  localparam logic [3:0] INDEX_JOB = ADDR_JOB[5:2];
  localparam logic [3:0] INDEX_MODE0 = ADDR_MODE0[5:2];
  localparam logic [3:0] INDEX_MODE1 = ADDR_MODE1[5:2];
  localparam logic [3:0] INDEX_MODE2 = ADDR_MODE2[5:2];
  localparam logic [3:0] INDEX_MODE3 = ADDR_MODE3[5:2];
  localparam logic [3:0] INDEX_BEATS = ADDR_BEATS[5:2];

  logic [15:0]           parents;
  logic [1:0]            lists;
  logic [1:0]            extra_passes;
  logic [3:0][15:0]      modes;
  logic                  busy;
  logic                  done;
  logic                  order_flag;
  logic                  offset_flag;
  logic                  overflow;
  logic                  refused;
  logic [1:0]            lists_used;
  logic [3:0][3:0][2:0]  lane_modes;
  logic [1:0]            job_extra_passes;
  logic [3:0][3:0][2:0]  job_lane_modes;
  logic                  write;
  logic                  start_request;
  logic                  refuse;
  logic                  start;

  // Unknown codes and lists at or above L become NONE
  function automatic logic [2:0] lane_mode(input logic [3:0] code, input logic [1:0] count);
    logic usable;
    case (code)
      MODE_PARENT, MODE_CHILD0, MODE_POSITION: usable = 1'b1;
      MODE_CHILD1: usable = count >= 2'd2;
      MODE_CHILD2: usable = count == 2'd3;
      default: usable = 1'b0;
    endcase
    return usable ? code[2:0] : 3'd0;
  endfunction

  assign lists_used = (lists == 2'd0) ? 2'd1 : lists;

  always_comb begin
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_modes[pass][lane] = lane_mode(modes[pass][4*lane +: 4], lists_used);
      end
    end
  end

  // Start and refusal
  assign write = access && access_write;
  assign start_request = write && access_index == INDEX_CTRL && access_data[0] && !busy;
  assign refuse = extra_passes != 2'd0 && parents > 16'(MULTIPASS_MAX_PARENTS);
  assign start = start_request && !refuse;

  // Host registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parents <= '0;
      lists <= 2'd1;
      extra_passes <= 2'd0;
      modes <= '0;
    end else if (write) begin
      case (access_index)
        INDEX_PARENTS: parents <= access_data;
        INDEX_JOB: begin
          lists <= access_data[1:0];
          extra_passes <= access_data[5:4];
        end
        INDEX_MODE0: modes[0] <= access_data;
        INDEX_MODE1: modes[1] <= access_data;
        INDEX_MODE2: modes[2] <= access_data;
        INDEX_MODE3: modes[3] <= access_data;
        default: ;
      endcase
    end
  end

  // Job copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_parents <= '0;
      job_lists <= 2'd1;
      job_extra_passes <= 2'd0;
      job_lane_modes <= '0;
    end else begin
      job_start <= start;
      if (start) begin
        job_parents <= parents;
        job_lists <= lists_used;
        job_extra_passes <= extra_passes;
        job_lane_modes <= lane_modes;
      end
    end
  end

  assign job_passes = {1'b0, job_extra_passes} + 3'd1;

  always_comb begin
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        job_modes[16*pass + 4*lane +: 4] = {1'b0, job_lane_modes[pass][lane]};
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      order_flag <= 1'b0;
      offset_flag <= 1'b0;
      overflow <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (job_done) begin
        busy <= 1'b0;
      end

      if (start_request) begin
        done <= refuse;
        overflow <= refuse;
        refused <= refuse;
        order_flag <= 1'b0;
        offset_flag <= 1'b0;
      end else begin
        if (job_done) begin
          done <= 1'b1;
        end
        if (job_overflow) begin
          overflow <= 1'b1;
        end
        if (order_error) begin
          order_flag <= 1'b1;
        end
        if (offset_error) begin
          offset_flag <= 1'b1;
        end
      end
    end
  end

  // Read data. A refused job issues no beat, but the back end clears its
  // count only at job_start, so BEATS reads 0 until the next job starts.
  always_comb begin
    case (access_index)
      INDEX_STATUS: read_data = {11'd0, overflow, offset_flag, order_flag, done, busy};
      INDEX_PARENTS: read_data = parents;
      INDEX_JOB: read_data = {10'd0, extra_passes, 2'd0, lists};
      INDEX_MODE0: read_data = modes[0];
      INDEX_MODE1: read_data = modes[1];
      INDEX_MODE2: read_data = modes[2];
      INDEX_MODE3: read_data = modes[3];
      INDEX_BEATS: read_data = refused ? 16'd0 : beat_count;
      default: read_data = 16'd0;
    endcase
  end

endmodule
