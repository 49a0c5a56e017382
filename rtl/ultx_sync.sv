module ultx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
