module ultx_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic [1:0] stage;
  logic late;

  // assert asynchronously, release through two stages
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // the late copy asserts one edge after the early one, so the port
  // handshake flops close before the logic behind them is reset
  always_ff @(posedge clk) begin
    late <= stage[1];
  end

  // scan controls the reset straight from the pin
  assign port_rst_n = test_mode ? async_rst_n : stage[1];
  assign rst_n = test_mode ? async_rst_n : late;

endmodule
