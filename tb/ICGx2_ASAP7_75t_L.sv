// Clock gate cell model
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
