// Behavioural model of the kit's clock gate for four-state simulation: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
