// Root clock gate model for the scan shift simulation

// Yosys cannot import this cell from the Liberty file, so it is modelled here from its function:
// a latch open while CLK is low holds GATE or SCE, and GCLK is CLK and that latch.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
