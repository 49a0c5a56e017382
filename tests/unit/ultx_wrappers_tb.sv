`timescale 1ns/1ps

module ultx_wrappers_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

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

  logic sync_d = 1'b0;
  logic sync_q;

  ultx_sync u_sync (
    .clk(clk),
    .d(sync_d),
    .q(sync_q)
  );

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;

  ultx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  initial begin
    // reset held with the clock running
    repeat (3) after_edge();
    check(port_rst_n === 1'b0 && rst_n === 1'b0, "reset held");

    // release between edges: early output after two edges, late after three
    #2 async_rst_n = 1'b1;
    after_edge();
    check(port_rst_n === 1'b0 && rst_n === 1'b0, "release, edge 1");
    after_edge();
    check(port_rst_n === 1'b1 && rst_n === 1'b0, "release, edge 2");
    after_edge();
    check(port_rst_n === 1'b1 && rst_n === 1'b1, "release, edge 3");
    repeat (2) after_edge();
    check(port_rst_n === 1'b1 && rst_n === 1'b1, "out of reset");

    // assertion between edges, through the same stages as the release
    #2 async_rst_n = 1'b0;
    after_edge();
    check(port_rst_n === 1'b1 && rst_n === 1'b1, "assert, edge 1");
    after_edge();
    check(port_rst_n === 1'b0 && rst_n === 1'b1, "assert, edge 2");
    after_edge();
    check(port_rst_n === 1'b0 && rst_n === 1'b0, "assert, edge 3");

    // test mode takes the pin
    test_mode = 1'b1;
    #0.1;
    check(port_rst_n === 1'b0 && rst_n === 1'b0, "test mode, pin low");
    async_rst_n = 1'b1;
    #0.1;
    check(port_rst_n === 1'b1 && rst_n === 1'b1, "test mode, pin high");
    async_rst_n = 1'b0;
    #0.1;
    check(port_rst_n === 1'b0 && rst_n === 1'b0, "test mode, pin low again");
    after_edge();
    test_mode = 1'b0;
    async_rst_n = 1'b1;
    repeat (3) after_edge();
    check(port_rst_n === 1'b1 && rst_n === 1'b1, "functional mode again");

    // two-flop synchronizer
    sync_d = 1'b1;
    after_edge();
    check(sync_q === 1'b0, "sync, edge 1");
    after_edge();
    check(sync_q === 1'b1, "sync, edge 2");
    sync_d = 1'b0;
    repeat (2) after_edge();
    check(sync_q === 1'b0, "sync, falling");

    // clock gate closed
    gated_edges = 0;
    repeat (4) after_edge();
    check(gated_edges == 0 && gated_clk === 1'b0, "gate closed");

    // enable raised in the high phase takes effect at the next edge
    enable = 1'b1;
    #1;
    check(gated_clk === 1'b0, "gate, no pulse in the high phase");
    repeat (4) after_edge();
    check(gated_edges == 4, "gate open");

    // enable dropped in the high phase keeps the pulse that has started
    check(gated_clk === 1'b1, "gate, pulse kept");
    enable = 1'b0;
    #2;
    check(gated_clk === 1'b1, "gate, pulse not cut");
    gated_edges = 0;
    repeat (3) after_edge();
    check(gated_edges == 0, "gate closed again");

    // test enable opens the gate
    test_enable = 1'b1;
    repeat (3) after_edge();
    check(gated_edges == 3, "gate, test enable");
    test_enable = 1'b0;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d checks", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
