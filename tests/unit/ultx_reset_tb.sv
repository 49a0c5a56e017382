`timescale 1ns/1fs

module ultx_reset_tb;

  parameter real HALF_PERIOD = 0.452112;
  parameter int PHASES = 23;

  real period = 2.0 * HALF_PERIOD;

  logic clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  logic async_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic port_rst_n;
  logic rst_n;

  ultx_reset_sync u_reset (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %t: %s", $realtime, text);
  endtask

  // a port flop that is open whenever its reset is high, and a neighbour
  // that offers a transfer in every cycle
  logic ready;
  logic valid = 1'b1;
  int offered = 0;
  int accepted = 0;
  int closing = 0;

  always_ff @(posedge clk) begin
    ready <= port_rst_n;
  end

  // the logic behind the port takes a transfer only on an edge at which it is not reset
  always @(posedge clk) begin
    if (valid && ready === 1'b1) begin
      offered++;
      if (rst_n === 1'b1) begin
        accepted++;
        closing += port_rst_n === 1'b0;
      end else begin
        fail("transfer on an edge at which the logic behind the port is reset");
      end
    end
  end

  // edges counted from the last fall and rise of the pin
  int edge_count = 0;
  int pin_fall;
  int pin_rise;
  int port_fall_edge;
  int port_rise_edge;
  int logic_fall_edge;
  int logic_rise_edge;
  int ready_fall_edge;
  realtime last_edge = -1.0;
  bit watch = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    last_edge = $realtime;
  end

  always @(negedge async_rst_n) pin_fall = edge_count;
  always @(posedge async_rst_n) pin_rise = edge_count;
  always @(negedge port_rst_n) port_fall_edge = edge_count - pin_fall;
  always @(posedge port_rst_n) port_rise_edge = edge_count - pin_rise;
  always @(negedge rst_n) logic_fall_edge = edge_count - pin_fall;
  always @(posedge rst_n) logic_rise_edge = edge_count - pin_rise;
  always @(negedge ready) ready_fall_edge = edge_count - pin_fall;

  // both resets are flop outputs in functional mode
  always @(port_rst_n or rst_n) begin
    if (watch && !test_mode && $realtime != last_edge) begin
      fail($sformatf("reset output changed %.3f ns after a clock edge", $realtime - last_edge));
    end
  end

  task automatic after_edges(input int count);
    repeat (count) @(posedge clk);
    #(HALF_PERIOD);
  endtask

  task automatic pulse(input real fall_phase, input real rise_phase, input int edges);
    int offered_before;
    int closing_before;
    offered_before = offered;
    closing_before = closing;
    @(posedge clk);
    #(fall_phase * period);
    async_rst_n = 1'b0;
    port_fall_edge = -1;
    logic_fall_edge = -1;
    ready_fall_edge = -1;
    repeat (edges) @(posedge clk);
    #(rise_phase * period);
    async_rst_n = 1'b1;
    port_rise_edge = -1;
    logic_rise_edge = -1;
    after_edges(6);

    // closed at the second and third edge after the fall, open again at the same edges after the rise
    if (port_fall_edge != 2 || logic_fall_edge != 3 || ready_fall_edge != 3) begin
      fail($sformatf("pulse at phase %.2f: port reset at edge %0d, logic reset at edge %0d, port closed at edge %0d after the fall",
                     fall_phase, port_fall_edge, logic_fall_edge, ready_fall_edge));
    end
    if (port_rise_edge != 2 || logic_rise_edge != 3) begin
      fail($sformatf("pulse at phase %.2f: port reset released at edge %0d, logic at edge %0d after the rise",
                     fall_phase, port_rise_edge, logic_rise_edge));
    end
    if (closing != closing_before + 1) begin
      fail($sformatf("pulse at phase %.2f: %0d transfers taken on the edge at which the port closes",
                     fall_phase, closing - closing_before));
    end
    if (ready !== 1'b1 || offered == offered_before) begin
      fail($sformatf("pulse at phase %.2f: port not open again", fall_phase));
    end
  endtask

  initial begin
    real fall_phase;
    real rise_phase;
    $timeformat(-9, 3, " ns", 0);

    // power-up from unknown flops, reset held for two edges
    after_edges(2);
    if (port_rst_n !== 1'b0) fail("port reset not asserted two edges into power-up");
    #(0.4 * period);
    async_rst_n = 1'b1;
    after_edges(1);
    if (port_rst_n !== 1'b0 || rst_n !== 1'b0) fail("power-up reset not seen by the logic");
    after_edges(2);
    if (port_rst_n !== 1'b1 || rst_n !== 1'b1 || ready !== 1'b1) fail("power-up release");
    watch = 1'b1;

    // pulses of exactly two edges, at phases across the cycle
    for (int phase = 0; phase < PHASES; phase++) begin
      fall_phase = (real'(phase) + 0.5) / real'(PHASES);
      rise_phase = (real'((7 * phase) % PHASES) + 0.5) / real'(PHASES);
      pulse(fall_phase, rise_phase, 2);
    end

    // longer pulses
    pulse(0.31, 0.77, 3);
    pulse(0.93, 0.02, 17);

    // test mode takes the pin, with no lead for the port
    watch = 1'b0;
    valid = 1'b0;
    test_mode = 1'b1;
    #(0.3 * period);
    async_rst_n = 1'b0;
    #0.01;
    if (port_rst_n !== 1'b0 || rst_n !== 1'b0) fail("test mode, pin low");
    #(0.3 * period);
    async_rst_n = 1'b1;
    #0.01;
    if (port_rst_n !== 1'b1 || rst_n !== 1'b1) fail("test mode, pin high");
    after_edges(4);
    test_mode = 1'b0;
    #0.01;
    watch = 1'b1;
    valid = 1'b1;
    pulse(0.5, 0.5, 2);

    if (offered != accepted) fail($sformatf("%0d transfers offered, %0d taken", offered, accepted));
    if (errors == 0) begin
      $display("UNIT PASS ultx_reset_sync, half period %.6f ns, %0d transfers", HALF_PERIOD, accepted);
    end else begin
      $display("UNIT FAIL ultx_reset_sync, half period %.6f ns, %0d errors", HALF_PERIOD, errors);
    end
    $finish;
  end

  initial begin
    #(2000.0 * period);
    $display("UNIT FAIL ultx_reset_sync, watchdog");
    $finish;
  end

endmodule
