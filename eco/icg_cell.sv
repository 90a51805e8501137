// Behavioural clock gate with the ports of ICGx1_ASAP7_75t_R, for RTL
// simulation of the bench. The enable is latched while CLK is low, so a
// change in the high phase reaches GCLK only at the next rising edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
