// Offset sender: the job's offset beats in order, with optional gaps
module lvx_offset_sender
  import lvx_ref_pkg::*;
  import lvx_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         off_valid,
  input  logic         off_ready,
  output logic [255:0] off_data,
  output logic [1:0]   off_list,
  output logic         off_last
);

  lvx_offset_beat_t queue[$];
  lvx_random random;
  int unsigned gap_percent;
  bit presenting;
  bit checks_on;
  bit trace;
  bit ready_allowed;
  int unsigned accepted;
  bit finished[int unsigned];
  int unsigned cycle;
  int unsigned first_taken[int unsigned];
  int unsigned last_taken[int unsigned];

  initial begin
    off_valid = 1'b0;
    off_data = '0;
    off_list = '0;
    off_last = 1'b0;
    random = new(64'h0FF5E7);
    gap_percent = 0;
    presenting = 0;
    checks_on = 0;
    trace = $test$plusargs("trace");
    ready_allowed = 0;
    accepted = 0;
    cycle = 0;
  end

  function automatic void seed(bit [63:0] value);
    random = new(value ^ 64'h0FF5E7);
  endfunction

  function automatic void add(lvx_job job, int unsigned job_index, const ref lvx_order_fault_t faults[$]);
    int unsigned queued;
    queued = queue.size();
    offset_beats(job, job_index, random, faults, queue);
    if (queue.size() == queued) finished[job_index] = 1;
  endfunction

  // Called just before the host raises START, so off_ready may rise from here on
  function automatic void job_started(int unsigned job_index, bit takes_offsets);
    ready_allowed = takes_offsets;
  endfunction

  function automatic bit done(int unsigned job_index);
    return finished.exists(job_index);
  endfunction

  always @(negedge rst_n) begin
    queue.delete();
    presenting = 0;
    ready_allowed = 0;
    off_valid = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      off_valid = 1'b0;
    end else if (!presenting) begin
      if (queue.size() > 0 && !random.chance(gap_percent)) begin
        off_data = queue[0].data;
        off_list = queue[0].list;
        off_last = queue[0].last;
        off_valid = 1'b1;
        presenting = 1;
      end else begin
        off_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (checks_on && off_ready === 1'b1 && !ready_allowed)
        fail("off_ready is high while no started job takes offsets");
      if (off_valid && off_ready === 1'b1) begin
        lvx_offset_beat_t beat;
        beat = queue.pop_front();
        presenting = 0;
        if (trace)
          $display("TRACE offsets: job %0d list %0d last %b fault %b: %0d %0d %0d %0d %0d %0d %0d %0d", beat.job_index, off_list,
                   off_last, beat.fault, off_data[31:0], off_data[63:32], off_data[95:64], off_data[127:96],
                   off_data[159:128], off_data[191:160], off_data[223:192], off_data[255:224]);
        accepted++;
        if (!first_taken.exists(beat.job_index)) first_taken[beat.job_index] = cycle;
        last_taken[beat.job_index] = cycle;
        if (beat.final_beat) begin
          ready_allowed = 0;
          finished[beat.job_index] = 1;
        end
      end
    end
  end

endmodule
