// Simulation model of ICGx6p67DC_ASAP7_75t_R
module ICGx6p67DC_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
