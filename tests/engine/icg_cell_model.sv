// Test model of the kit's ICGx1_ASAP7_75t_L, written from its Liberty function
// (the kit ships a Verilog model of the RVT cell only); used by the unit test alone
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
