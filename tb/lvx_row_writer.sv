// Column writer: row_stop patterns and an eight-place buffer
module lvx_row_writer
  import lvx_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic off_valid,
  input  logic off_ready,
  output logic row_stop
);

  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SLOW = 2;
  localparam int MODE_WINDOW = 3;

  localparam int unsigned PLACES = 8;
  localparam int unsigned BEATS_AFTER_STOP = 4;

  lvx_random random;
  int mode;
  int unsigned stop_percent;
  int unsigned stop_burst;
  int unsigned drain_period;
  int unsigned window_start;
  int unsigned window_length;
  bit window_armed;
  bit window_anchored;
  int unsigned anchor_cycle;
  bit checks_on;

  int unsigned cycle;
  int unsigned occupancy;
  int unsigned peak_occupancy;
  int unsigned burst_left;
  bit stopped;
  int unsigned beats_since_stop;
  int unsigned stop_edges;

  initial begin
    row_stop = 1'b0;
    random = new(64'h57095);
    mode = MODE_OFF;
    stop_percent = 0;
    stop_burst = 1;
    drain_period = 1;
    window_start = 0;
    window_length = 0;
    window_armed = 0;
    window_anchored = 0;
    anchor_cycle = 0;
    checks_on = 0;
    cycle = 0;
    occupancy = 0;
    peak_occupancy = 0;
    burst_left = 0;
    stopped = 0;
    beats_since_stop = 0;
    stop_edges = 0;
  end

  function automatic void seed(bit [63:0] value);
    random = new(value ^ 64'h57095);
  endfunction

  function automatic void set_off();
    mode = MODE_OFF;
  endfunction

  function automatic void set_random(int unsigned percent, int unsigned burst);
    mode = MODE_RANDOM;
    stop_percent = percent;
    stop_burst = burst;
  endfunction

  // A writer that empties one place every period cycles and stops the unit at half full
  function automatic void set_slow(int unsigned period);
    mode = MODE_SLOW;
    drain_period = period;
  endfunction

  // row_stop high for length cycles, start cycles after the next accepted offset beat
  function automatic void set_window(int unsigned start, int unsigned length);
    mode = MODE_WINDOW;
    window_start = start;
    window_length = length;
    window_armed = 1;
    window_anchored = 0;
  endfunction

  function automatic bit stop_wanted();
    case (mode)
      MODE_RANDOM: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1;
        end
        if (random.chance(stop_percent)) begin
          burst_left = random.range(1, stop_burst) - 1;
          return 1;
        end
        return 0;
      end
      MODE_SLOW:
        return occupancy >= PLACES - BEATS_AFTER_STOP;
      MODE_WINDOW:
        return window_anchored && cycle >= anchor_cycle + window_start
               && cycle < anchor_cycle + window_start + window_length;
      default:
        return 0;
    endcase
  endfunction

  always @(negedge rst_n) begin
    occupancy = 0;
    stopped = 0;
    beats_since_stop = 0;
    burst_left = 0;
    window_armed = 0;
    window_anchored = 0;
    mode = MODE_OFF;
    row_stop = 1'b0;
  end

  always @(negedge clk) begin
    row_stop = rst_n && stop_wanted();
  end

  // Edge by edge: the beat of the closing cycle first, then the stop sampled at this edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (window_armed && off_valid && off_ready === 1'b1) begin
        window_armed = 0;
        window_anchored = 1;
        anchor_cycle = cycle;
      end

      if (row_valid === 1'b1) begin
        occupancy++;
        if (occupancy > peak_occupancy) peak_occupancy = occupancy;
        if (checks_on && occupancy > PLACES)
          fail($sformatf("the writer's %0d places overflow", PLACES));
        if (stopped) begin
          beats_since_stop++;
          if (checks_on && beats_since_stop > BEATS_AFTER_STOP)
            fail($sformatf("beat %0d after row_stop was sampled high", beats_since_stop));
        end
      end

      if (row_stop && !stopped) begin
        stopped = 1;
        beats_since_stop = 0;
        stop_edges++;
      end else if (!row_stop) begin
        stopped = 0;
      end

      if (occupancy > 0) begin
        if (mode == MODE_SLOW) begin
          if (cycle % drain_period == 0) occupancy--;
        end else if (!row_stop) begin
          occupancy--;
        end
      end
    end
  end

endmodule
