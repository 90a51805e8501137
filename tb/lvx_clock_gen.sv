// Core clock from +period_ns, register clock at 10 ns with its own phase
module lvx_clock_gen (
  output logic clk,
  output logic reg_clk
);

  real period_ns;
  real reg_phase_ns;
  real clk_high_ns;
  real clk_low_ns;

  function automatic void set_halves(real period);
    clk_high_ns = $floor(period * 500.0) / 1000.0;
    clk_low_ns = period - clk_high_ns;
  endfunction

  // A new period takes effect from the next half cycle, so the present half
  // ends as scheduled and no pulse is cut short
  function automatic void change_period(real period);
    set_halves(period);
    $display("NOTE clk period now %0.3f ns", period);
  endfunction

  function automatic void restore_period();
    change_period(period_ns);
  endfunction

  // A real-valued delay is unknown to lint, hence the waivers
  /* verilator lint_off ZERODLY */
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) reg_phase_ns = 3.217;
    set_halves(period_ns);
    $display("NOTE clk period %0.3f ns, reg_clk 10 ns from %0.3f ns", period_ns, reg_phase_ns);
    fork
      begin
        realtime start;
        #(1.0ns);

        // A time precision coarser than 1 ps rounds the half period to nothing
        start = $realtime;
        #(clk_high_ns * 1.0ns);
        if ($realtime == start) begin
          $display("BENCH FAIL: the time precision cannot hold a %0.3f ns clock, build with 1ns/1ps", period_ns);
          $finish;
        end
        forever begin
          clk = 1'b1;
          #(clk_high_ns * 1.0ns);
          clk = 1'b0;
          #(clk_low_ns * 1.0ns);
        end
      end
      begin
        #(reg_phase_ns * 1.0ns);
        forever begin
          reg_clk = 1'b1;
          #(5.0ns);
          reg_clk = 1'b0;
          #(5.0ns);
        end
      end
    join
  end
  /* verilator lint_on ZERODLY */

endmodule
