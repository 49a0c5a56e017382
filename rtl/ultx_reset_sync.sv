module ultx_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic early;
  logic late;

  // The pin is synchronized on assertion as well as on release. An
  // asynchronous clear here would reach the D inputs of the port handshake
  // flops and the clock-gate enables at any phase of the clock.
  ultx_sync u_sync (
    .clk(clk),
    .d(async_rst_n),
    .q(early)
  );

  // the port handshake flops close one edge before the logic behind them is reset
  always_ff @(posedge clk) begin
    late <= early;
  end

  // scan controls the reset straight from the pin
  assign port_rst_n = test_mode ? async_rst_n : early;
  assign rst_n = test_mode ? async_rst_n : late;

endmodule
