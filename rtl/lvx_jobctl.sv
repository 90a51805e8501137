// Job and pass controller.
// form_pass follows the beats formed at I0 and issue_pass the pieces leaving
// I1b. A pass's last beat leaving I0 begins the next pass in the front end,
// and its last piece moves the issue stage and the tile manager on. After an
// overflow no pass begins, and the job ends once the issue stage is done and
// every tile of the job has been taken in and released.
module lvx_jobctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,
  input  logic [2:0]  job_passes,
  output logic        job_done,
  output logic        job_overflow,
  output logic [15:0] beat_count,
  output logic        pass_begin,
  output logic        drain,

  input  logic        i0_retire,
  input  logic        i0_last,
  input  logic        overflow,
  input  logic        pass_end,
  input  logic        tiles_idle,

  output logic [1:0]  form_pass,
  output logic [1:0]  issue_pass,
  output logic        pass_advance,
  output logic        release_all
);

  logic form_more;
  logic issue_more;
  logic overflowed;
  logic beat_left;

  assign overflowed = drain || overflow;
  assign form_more = 3'(form_pass) < job_passes - 3'd1;
  assign issue_more = 3'(issue_pass) < job_passes - 3'd1;

  assign pass_advance = pass_end && issue_more && !drain;
  assign job_done = release_all && tiles_idle;
  assign job_overflow = overflow && !drain;

  // Passes
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      form_pass <= '0;
      issue_pass <= '0;
      pass_begin <= 1'b0;
    end else begin
      pass_begin <= i0_retire && i0_last && form_more && !overflowed;
      if (pass_begin) begin
        form_pass <= form_pass + 2'd1;
      end
      if (pass_advance) begin
        issue_pass <= issue_pass + 2'd1;
      end
    end
  end

  // End of the job
  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_done) begin
      release_all <= 1'b0;
    end else if (pass_end && !pass_advance) begin
      release_all <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      drain <= 1'b0;
    end else if (overflow) begin
      drain <= 1'b1;
    end
  end

  // Beats of pass 0
  // The beat leaving I0 is known late in the cycle, so it is counted in the
  // next one.
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      beat_left <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_left <= i0_retire && form_pass == 2'd0;
      if (beat_left && beat_count != 16'hffff) begin
        beat_count <= beat_count + 16'd1;
      end
    end
  end

endmodule
