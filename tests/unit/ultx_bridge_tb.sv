`timescale 1ns/1fs

module ultx_bridge_tb;

  // 1105.92 MHz and 200 MHz, with no common edge
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.452112 core_clk = ~core_clk;

  initial begin
    #1.301;
    forever begin
      reg_clk = ~reg_clk;
      #2.5;
    end
  end

  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_n;
  logic port_rst_n;
  logic reg_side_rst_n;
  logic reg_port_rst_n;

  ultx_reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(1'b0),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n)
  );

  ultx_reset_sync u_reg_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .port_rst_n(reg_port_rst_n),
    .rst_n(reg_side_rst_n)
  );

  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic        csr_ack;
  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done = 1'b0;
  logic [31:0] acc_rdata = '0;

  ultx_csr_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .reg_port_rst_n(reg_port_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .core_port_rst_n(port_rst_n),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %t: %s", $realtime, text);
  endtask

  // core side: acc_done comes a set number of cycles after the access is
  // taken, with the read data, as the register block gives it
  // A latency set by the test applies to the next access only.
  int latency = 3;
  int remaining = 0;
  bit busy = 1'b0;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] memory [256];
  int writes [256];

  // FREQ_WORD takes its reset value 0 in a core reset, the other words keep theirs
  localparam logic [15:0] FREQ = 16'h0003;
  localparam logic [15:0] NEXT = 16'h0005;
  realtime freq_last_write = 0.0;
  realtime next_first_write = 0.0;

  always @(posedge core_clk) begin
    acc_done <= 1'b0;
    if (rst_n !== 1'b1) begin
      busy = 1'b0;
      memory[FREQ[7:0]] = '0;
    end else if (busy) begin
      if (acc_req !== 1'b1) begin
        fail("request withdrawn on the core side before acc_done");
      end
      if ({acc_we, acc_addr, acc_wdata} !== {held_we, held_addr, held_wdata}) begin
        fail($sformatf("access to %h changed to %h during its run", held_addr, acc_addr));
      end
      remaining--;
      if (remaining == 0) begin
        busy = 1'b0;
        acc_done <= 1'b1;
        if (held_we) begin
          memory[held_addr[7:0]] = held_wdata;
          writes[held_addr[7:0]]++;
          if (held_addr == FREQ) begin
            freq_last_write = $realtime;
          end
          if (held_addr == NEXT && next_first_write == 0.0) begin
            next_first_write = $realtime;
          end
          acc_rdata <= '0;
        end else begin
          acc_rdata <= memory[held_addr[7:0]];
        end
      end
    end else if (acc_req === 1'b1 && !acc_done) begin
      busy = 1'b1;
      remaining = latency - 1;
      latency = 3;
      held_we = acc_we;
      held_addr = acc_addr;
      held_wdata = acc_wdata;
    end
  end

  bit check_ack = 1'b0;

  always @(posedge csr_ack) begin
    if (check_ack && csr_req !== 1'b1) begin
      fail("csr_ack rose without a request");
    end
  end

  // host on the register port, which gives up an access when the register domain is reset
  bit reg_reset_seen = 1'b0;

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
  end

  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int wait_cycles;
    ok = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    while (csr_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_reset_seen = 1'b0;
    csr_we = we;
    csr_addr = address;
    csr_wdata = wdata;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (csr_ack !== 1'b1 && !reg_reset_seen && wait_cycles < 200) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_reset_seen) begin
      csr_req = 1'b0;
      return;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
      csr_req = 1'b0;
      return;
    end
    rdata = csr_rdata;
    ok = 1'b1;
    csr_req = 1'b0;
    while (csr_ack === 1'b1) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit ok;
    access(1'b0, address, '0, data, ok);
    if (!ok || data !== expected) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
    end
  endtask

  // Access A waits on the core side, a register reset comes during it, and
  // access B is requested as soon as the register side reopens.
  localparam logic [15:0] FIRST = 16'h0410;
  localparam logic [15:0] SECOND = 16'h0020;
  localparam logic [15:0] OTHER = 16'h0033;

  function automatic string kind_name(input bit we);
    if (we) begin
      return "write";
    end
    return "read";
  endfunction

  int overlaps = 0;
  bit second_raised_early;

  task automatic reset_during_access(input bit first_we, input bit second_we, input int first_latency,
                                     input real offset, input real width, input int index);
    logic [31:0] data;
    logic [31:0] second_word;
    logic [31:0] second_value;
    bit ok;
    string what;

    what = $sformatf("%s then %s, reset %.2f ns into a %0d-cycle access", kind_name(first_we),
                     kind_name(second_we), offset, first_latency);
    memory[FIRST[7:0]] = 32'hA000_0000 + 32'(index);
    memory[SECOND[7:0]] = 32'hB000_0000 + 32'(index);
    memory[OTHER[7:0]] = 32'hC000_0000 + 32'(index);
    writes[FIRST[7:0]] = 0;
    writes[SECOND[7:0]] = 0;
    second_word = 32'hD000_0000 + 32'(index);
    second_value = second_we ? second_word : memory[SECOND[7:0]];
    second_raised_early = 1'b0;
    latency = first_latency;

    fork
      access(first_we, FIRST, 32'hE000_0000 + 32'(index), data, ok);
      begin
        @(posedge acc_req);
        #(offset);
        reg_rst_n = 1'b0;
        #(width);
        reg_rst_n = 1'b1;
      end
    join

    fork
      access(second_we, SECOND, second_word, data, ok);
      begin
        wait (u_bridge.request === 1'b1);
        second_raised_early = busy && held_addr == FIRST;
      end
    join
    if (second_raised_early) begin
      overlaps++;
    end
    if (!ok) begin
      fail({what, ": no acknowledge for the second access"});
    end else if (!second_we && data !== second_value) begin
      fail($sformatf("%s: the second access read %h, expected %h", what, data, second_value));
    end

    repeat (100) @(posedge core_clk);
    if (second_we && (writes[SECOND[7:0]] != 1 || memory[SECOND[7:0]] !== second_word)) begin
      fail($sformatf("%s: the second access was performed %0d times", what, writes[SECOND[7:0]]));
    end
    if (writes[FIRST[7:0]] > 1) begin
      fail($sformatf("%s: the first access was performed %0d times", what, writes[FIRST[7:0]]));
    end
    expect_read(OTHER, 32'hC000_0000 + 32'(index), what);
  endtask

  // A write or read of FREQ_WORD is followed at once by a write of another
  // word, and the core domain is reset at a set time after csr_req rises.
  localparam real CORE_PERIOD = 0.904224;

  realtime ack_time;
  realtime fall_time;
  int repeats = 0;
  int ambiguous = 0;

  always @(posedge csr_ack) begin
    if (ack_time == 0.0) begin
      ack_time = $realtime;
    end
  end

  task automatic core_reset_during_access(input bit first_we, input real offset, input int width,
                                          input int index);
    logic [31:0] word;
    logic [31:0] next_word;
    logic [31:0] data;
    logic [31:0] first_data;
    bit ok;
    bit first_ok;
    bit acked_before;
    bit acked_after;
    int freq_writes;
    string what;

    what = $sformatf("%s of FREQ_WORD, core reset of %0d cycles %.3f ns after the request",
                     kind_name(first_we), width, offset);
    word = 32'hF37E_0000 + 32'(index);
    next_word = 32'h5A00_0000 + 32'(index);
    memory[FREQ[7:0]] = first_we ? 32'h0 : word;
    memory[NEXT[7:0]] = '0;
    writes[FREQ[7:0]] = 0;
    writes[NEXT[7:0]] = 0;
    freq_last_write = 0.0;
    next_first_write = 0.0;
    ack_time = 0.0;

    fork
      begin
        access(first_we, FREQ, word, first_data, first_ok);
        access(1'b1, NEXT, next_word, data, ok);
        if (!ok) begin
          fail({what, ": no acknowledge for the next write"});
        end
      end
      begin
        @(posedge csr_req);
        #(offset);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        #(width * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    repeat (200) @(posedge core_clk);

    // the first access
    acked_before = first_ok && ack_time > 0.0 && ack_time < fall_time - CORE_PERIOD;
    acked_after = !first_ok || ack_time == 0.0 || ack_time > fall_time;
    if (!acked_before && !acked_after) begin
      ambiguous++;
    end
    freq_writes = writes[FREQ[7:0]];
    if (freq_writes > 1) begin
      repeats++;
    end
    if (!first_ok) begin
      fail({what, ": no acknowledge"});
    end else if (first_we && first_data !== '0) begin
      fail($sformatf("%s: read data %h with the write acknowledge", what, first_data));
    end else if (!first_we && acked_before && first_data !== word) begin
      fail($sformatf("%s: read %h before the reset, expected %h", what, first_data, word));
    end else if (!first_we && first_data !== word && first_data !== '0) begin
      fail($sformatf("%s: read %h, expected %h or the reset value", what, first_data, word));
    end
    if (first_we && acked_after && memory[FREQ[7:0]] !== word) begin
      fail($sformatf("%s: acknowledged after the reset fell, FREQ_WORD holds %h after %0d writes",
                     what, memory[FREQ[7:0]], freq_writes));
    end
    if (first_we && acked_before && (memory[FREQ[7:0]] !== '0 || freq_last_write > fall_time)) begin
      fail($sformatf("%s: acknowledged %.3f ns before the reset fell, written again after it",
                     what, fall_time - ack_time));
    end

    // the next write, which starts only after any repeat of the first
    if (writes[NEXT[7:0]] == 0 || memory[NEXT[7:0]] !== next_word) begin
      fail($sformatf("%s: the next write was performed %0d times", what, writes[NEXT[7:0]]));
    end
    if (freq_writes > 0 && freq_last_write > next_first_write) begin
      fail($sformatf("%s: FREQ_WORD written at %t, after the next write at %t", what,
                     freq_last_write, next_first_write));
    end
    expect_read(FREQ, memory[FREQ[7:0]], what);
    expect_read(NEXT, next_word, what);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int address = 0; address < 256; address++) begin
      memory[address] = '0;
      writes[address] = 0;
    end

    // both domains out of reset
    #20.3;
    reg_rst_n = 1'b1;
    #7.7;
    core_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    memory[OTHER[7:0]] = 32'h1234_5678;
    expect_read(OTHER, 32'h1234_5678, "after power-up");

    // the case as reviewed: 60 cycles, a reset of 10 ns starting 10 ns into the access
    for (int kind = 0; kind < 4; kind++) begin
      reset_during_access(kind[1], kind[0], 60, 10.0, 10.0, kind);
    end
    if (overlaps != 4) begin
      fail($sformatf("the second request was raised during the first access in %0d of 4 runs", overlaps));
    end

    // offsets across the whole access and beyond, resets of two to three register cycles
    for (int step = 0; step < 60; step++) begin
      reset_during_access(step[0], step[1], 60, 0.4 + 1.13 * step, 10.0 + 0.37 * (step % 13), 100 + step);
    end
    for (int step = 0; step < 30; step++) begin
      reset_during_access(step[1], step[0], 3, 0.2 + 0.29 * step, 10.0 + 0.53 * (step % 7), 200 + step);
    end

    // core resets of two to four cycles and a long one, at every core cycle
    // from the request to well after the acknowledge, and at several phases
    check_ack = 1'b1;
    for (int step = 0; step < 240; step++) begin
      latency = 2 + step % 5;
      core_reset_during_access(1'b1, 0.13 + 0.2261 * step, 2 + step % 3, 300 + step);
    end
    for (int step = 0; step < 60; step++) begin
      core_reset_during_access(1'b1, 0.41 + 0.904 * step, 40, 600 + step);
    end
    for (int step = 0; step < 120; step++) begin
      latency = 2 + step % 5;
      core_reset_during_access(step[0], 0.27 + 0.4521 * step, step % 4 == 3 ? 40 : 2 + step % 3, 700 + step);
    end
    for (int step = 0; step < 400; step++) begin
      latency = 2 + $urandom_range(4);
      core_reset_during_access($urandom_range(1), 0.001 * $urandom_range(70000), 2 + $urandom_range(60), 1000 + step);
    end
    $display("core resets: %0d writes performed more than once, %0d acknowledged in the cycle before the reset",
             repeats, ambiguous);

    if (errors == 0) begin
      $display("UNIT PASS ultx_csr_bridge, %0d second requests raised during the first access", overlaps);
    end else begin
      $display("UNIT FAIL ultx_csr_bridge, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL ultx_csr_bridge, watchdog");
    $finish;
  end

endmodule
