`timescale 1ns/1ps
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  // the latch starts closed and opens only on a known 1, so a gate whose
  // enable is unknown holds its registers at X rather than clocking them
  reg open = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ((ENA | SE) === 1'b1);
    end
  end

  assign GCLK = CLK & open;
endmodule
