`timescale 1ns/1ps

module ultx_registers_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.452 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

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
  logic        acc_done;
  logic [31:0] acc_rdata;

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

  logic        cfg_run;
  logic        cfg_half_sc;
  logic        cfg_bank;
  logic [31:0] cfg_freq_word;
  logic [7:0]  cfg_ta_target;
  logic [3:0]  cfg_ta_rate;
  logic [15:0] cfg_ref_ampl;
  logic        desc_bank = 1'b0;
  logic [3:0]  desc_index = '0;
  logic [31:0] desc_word;
  logic [63:0] ref_words;
  logic [6:0]  error_pulse = '0;
  logic        busy = 1'b0;
  logic        cyc_update = 1'b0;
  logic [15:0] cyc_value = '0;
  logic [6:0]  ta_applied = 7'h55;
  logic [31:0] sym_count = 32'hCAFE_0001;
  logic [4:0]  sym_index = 5'h13;
  logic        tw_store_busy = 1'b0;
  logic        csr_tw_busy;
  logic        csr_tw_req;
  logic        csr_tw_we;
  logic        csr_tw_macro;
  logic [7:0]  csr_tw_addr;
  logic [63:0] csr_tw_wdata;
  logic [63:0] csr_tw_rdata;
  logic        tab_we;
  logic        tab_re;
  logic [6:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic [31:0] tab_rdata;

  ultx_csr u_csr (
    .clk(core_clk),
    .rst_n(rst_n),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .cfg_run(cfg_run),
    .cfg_half_sc(cfg_half_sc),
    .cfg_bank(cfg_bank),
    .cfg_freq_word(cfg_freq_word),
    .cfg_ta_target(cfg_ta_target),
    .cfg_ta_rate(cfg_ta_rate),
    .cfg_ref_ampl(cfg_ref_ampl),
    .desc_bank(desc_bank),
    .desc_index(desc_index),
    .desc_word(desc_word),
    .ref_words(ref_words),
    .len_err(error_pulse[0]),
    .alloc_err(error_pulse[1]),
    .miss_err(error_pulse[2]),
    .strobe_err(error_pulse[3]),
    .dfe_err(error_pulse[4]),
    .ta_err(error_pulse[5]),
    .busy(busy),
    .cyc_update(cyc_update),
    .cyc_value(cyc_value),
    .ta_applied(ta_applied),
    .sym_count(sym_count),
    .sym_index(sym_index),
    .tw_store_busy(tw_store_busy),
    .csr_tw_busy(csr_tw_busy),
    .csr_tw_req(csr_tw_req),
    .csr_tw_we(csr_tw_we),
    .csr_tw_macro(csr_tw_macro),
    .csr_tw_addr(csr_tw_addr),
    .csr_tw_wdata(csr_tw_wdata),
    .csr_tw_rdata(csr_tw_rdata),
    .tab_we(tab_we),
    .tab_re(tab_re),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_rdata(tab_rdata)
  );

  // twiddle macros, read data in the cycle after the request
  logic [63:0] twiddle [2][256];
  logic [63:0] twiddle_out [2];
  logic        twiddle_pick;
  bit          engine_on_store = 1'b0;
  int          errors = 0;

  task automatic fail(string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  always @(posedge core_clk) begin
    twiddle_out[0] <= {2{32'hDEAD_BEEF}};
    twiddle_out[1] <= {2{32'hDEAD_BEEF}};
    if (csr_tw_req) begin
      if (engine_on_store) begin
        fail("register access on the twiddle store while the engine uses it");
      end
      twiddle_pick <= csr_tw_macro;
      if (csr_tw_we) begin
        twiddle[csr_tw_macro][csr_tw_addr] <= csr_tw_wdata;
      end else begin
        twiddle_out[csr_tw_macro] <= twiddle[csr_tw_macro][csr_tw_addr];
      end
    end
  end

  assign csr_tw_rdata = twiddle_out[twiddle_pick];

  // short-sequence table read in the cycle of tab_re, as the sequence
  // generator does, wider than the window so that an access beyond word 112
  // would show
  logic [31:0] table_words [128];

  initial begin
    for (int w = 0; w < 128; w++) begin
      table_words[w] = 32'h7AB1_E000 + 32'(w);
    end
  end

  always @(posedge core_clk) begin
    if (tab_we) begin
      table_words[tab_addr] <= tab_wdata;
    end
    if (tab_re) begin
      tab_rdata <= table_words[tab_addr];
    end else begin
      tab_rdata <= 32'hDEAD_BEEF;
    end
    if (tab_re && tab_we) begin
      fail("table read and write in one cycle");
    end
  end

  // core accesses performed, to count repeats
  int performed = 0;

  always @(posedge core_clk) begin
    if (acc_done) begin
      performed++;
    end
  end

  // host on the register port, reset with the register domain
  bit reg_reset_seen = 1'b0;

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
  end

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int wait_cycles;
    ok = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    while (csr_ack) begin
      @(negedge reg_clk);
    end
    reg_reset_seen = 1'b0;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (!csr_ack && !reg_reset_seen && wait_cycles < 400) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_reset_seen) begin
      csr_req = 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("no acknowledge for address %h", addr));
      csr_req = 1'b0;
      return;
    end
    rdata = csr_rdata;
    ok = 1'b1;
    csr_req = 1'b0;
    while (csr_ack) begin
      @(negedge reg_clk);
    end
    if (csr_tw_busy) begin
      fail("twiddle store still claimed after the access");
    end
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1'b1, addr, data, unused, ok);
    if (unused != 0) begin
      fail("nonzero read data on a write");
    end
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] data;
    bit ok;
    access(1'b0, addr, '0, data, ok);
    if (data !== expected) begin
      fail($sformatf("read %h: %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic pulse_error(int bit_index);
    @(negedge core_clk);
    error_pulse[bit_index] = 1'b1;
    @(negedge core_clk);
    error_pulse[bit_index] = 1'b0;
  endtask

  task automatic core_update(logic [15:0] value);
    @(negedge core_clk);
    cyc_update = 1'b1;
    cyc_value = value;
    @(negedge core_clk);
    cyc_update = 1'b0;
  endtask

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  logic [25:0] descriptor_model [2][14];
  logic [20:0] seq_model [2][2];
  logic [31:0] zc_model [2][2];
  logic [31:0] table_model [113];

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word;
    bit ok;
    int index;
    int edge_number;
    int performed_before;
    int count;
    logic [31:0] previous;

    // both domains out of reset
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);

    // reset values
    expect_read(16'h0000, 32'h554C_5458);
    expect_read(16'h0001, 32'h0);
    expect_read(16'h0002, 32'h0);
    expect_read(16'h0003, 32'h0);
    expect_read(16'h0004, 32'h0);
    expect_read(16'h0005, 32'h1);
    expect_read(16'h0006, 32'h55);
    expect_read(16'h0007, 32'h2D41);
    expect_read(16'h0008, 32'hCAFE_0001);
    expect_read(16'h0009, 32'h0);
    expect_read(16'h000A, 32'h0);
    expect_read(16'h000B, 32'h13);
    expect_read(16'h0100, 32'h0);
    expect_read(16'h0133, 32'h0);

    // read-write registers keep their defined bits
    write(16'h0001, 32'hFFFF_FFFF);
    expect_read(16'h0001, 32'h7);
    if (!(cfg_run && cfg_half_sc && cfg_bank)) fail("CTRL outputs");
    write(16'h0001, 32'h2);
    expect_read(16'h0001, 32'h2);
    write(16'h0003, 32'h89AB_CDEF);
    expect_read(16'h0003, 32'h89AB_CDEF);
    if (cfg_freq_word != 32'h89AB_CDEF) fail("FREQ_WORD output");
    write(16'h0004, 32'h0000_0180);
    expect_read(16'h0004, 32'h80);
    if (cfg_ta_target != 8'h80) fail("TA_TARGET output at -128");
    write(16'h0004, 32'hFFFF_FFC1);
    expect_read(16'h0004, 32'hC1);
    write(16'h0005, 32'h0000_001F);
    expect_read(16'h0005, 32'hF);
    write(16'h0007, 32'h1234_5678);
    expect_read(16'h0007, 32'h5678);
    if (cfg_ta_target != 8'hC1 || cfg_ta_rate != 4'hF || cfg_ref_ampl != 16'h5678) fail("config outputs");

    // read-only and unmapped addresses ignore writes and read 0
    write(16'h0000, 32'h0);
    write(16'h0006, 32'h0);
    write(16'h0008, 32'h0);
    write(16'h000B, 32'h0);
    write(16'h000C, 32'hFFFF_FFFF);
    write(16'h00FF, 32'hFFFF_FFFF);
    write(16'h010E, 32'hFFFF_FFFF);
    write(16'h0114, 32'hFFFF_FFFF);
    write(16'h0871, 32'hFFFF_FFFF);
    write(16'hF001, 32'hFFFF_FFFF);
    expect_read(16'h0000, 32'h554C_5458);
    expect_read(16'h0006, 32'h55);
    expect_read(16'h000C, 32'h0);
    expect_read(16'h00FF, 32'h0);
    expect_read(16'h010E, 32'h0);
    expect_read(16'h010F, 32'h0);
    expect_read(16'h0114, 32'h0);
    expect_read(16'h0871, 32'h0);
    expect_read(16'h1000, 32'h0);
    expect_read(16'hF001, 32'h0);
    expect_read(16'h0001, 32'h2);
    if (cfg_run) fail("unmapped write reached CTRL");

    // descriptor banks and reference configurations
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 14; s++) begin
        value = random_word();
        descriptor_model[b][s] = value[25:0];
        write(16'h0100 + 16'(32 * b + s), value);
      end
      for (int c = 0; c < 2; c++) begin
        value = random_word();
        seq_model[b][c] = value[20:0];
        write(16'h0110 + 16'(32 * b + 2 * c), value);
        value = random_word();
        zc_model[b][c] = value;
        write(16'h0111 + 16'(32 * b + 2 * c), value);
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 14; s++) begin
        expect_read(16'h0100 + 16'(32 * b + s), {6'b0, descriptor_model[b][s]});
      end
      for (int c = 0; c < 2; c++) begin
        expect_read(16'h0110 + 16'(32 * b + 2 * c), {11'b0, seq_model[b][c]});
        expect_read(16'h0111 + 16'(32 * b + 2 * c), zc_model[b][c]);
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 16; s++) begin
        @(negedge core_clk);
        desc_bank = 1'(b);
        desc_index = 4'(s);
        #0.1;
        if (s < 14) begin
          index = int'(descriptor_model[b][s][21]);
          if (desc_word != {6'b0, descriptor_model[b][s]}) fail("descriptor port");
          if (ref_words != {zc_model[b][index], 11'b0, seq_model[b][index]}) fail("reference port");
        end else if (desc_word != 0) begin
          fail("descriptor port beyond symbol 13");
        end
      end
    end

    // status: set by pulses, cleared by writing ones, a set wins over a clear
    for (int e = 0; e < 6; e++) begin
      pulse_error(e);
    end
    busy = 1'b1;
    expect_read(16'h0002, 32'h0001_003F);
    busy = 1'b0;
    write(16'h0002, 32'h0000_0005);
    expect_read(16'h0002, 32'h0000_003A);
    fork
      write(16'h0002, 32'h0000_007F);
      begin
        wait (u_csr.state == 3'd1);
        @(negedge core_clk);
        error_pulse[4] = 1'b1;
        @(negedge core_clk);
        error_pulse[4] = 1'b0;
      end
    join
    expect_read(16'h0002, 32'h0000_0010);
    write(16'h0002, 32'h0000_0010);
    expect_read(16'h0002, 32'h0);

    // busy cycle counters
    core_update(16'd300);
    core_update(16'd900);
    core_update(16'd500);
    expect_read(16'h0009, 32'd500);
    expect_read(16'h000A, 32'd900);
    write(16'h000A, 32'hFFFF_FFFF);
    expect_read(16'h000A, 32'd0);
    expect_read(16'h0009, 32'd500);
    core_update(16'd200);
    fork
      write(16'h000A, 32'h0);
      begin
        wait (u_csr.state == 3'd1);
        @(negedge core_clk);
        cyc_update = 1'b1;
        cyc_value = 16'd100;
        @(negedge core_clk);
        cyc_update = 1'b0;
      end
    join
    expect_read(16'h000A, 32'd100);

    // twiddle window: each write changes its own half of the word
    for (int i = 0; i < 1024; i += 37) begin
      write(16'h0400 + 16'(i), 32'h1000_0000 + 32'(i));
      write(16'h0400 + 16'(i ^ 1), 32'h2000_0000 + 32'(i ^ 1));
    end
    for (int i = 0; i < 1024; i += 37) begin
      expect_read(16'h0400 + 16'(i), 32'h1000_0000 + 32'(i));
      expect_read(16'h0400 + 16'(i ^ 1), 32'h2000_0000 + 32'(i ^ 1));
      word = twiddle[i >> 9][(i >> 1) & 255];
      if (word[32 * (i & 1) +: 32] != 32'h1000_0000 + 32'(i)) fail("twiddle layout");
    end

    // refused while the store is busy, also when the engine starts in the claim cycle
    tw_store_busy = 1'b1;
    engine_on_store = 1'b1;
    write(16'h0400, 32'h0BAD_0BAD);
    expect_read(16'h0400, 32'h0);
    tw_store_busy = 1'b0;
    engine_on_store = 1'b0;
    expect_read(16'h0002, 32'h40);
    write(16'h0002, 32'h40);
    expect_read(16'h0400, 32'h1000_0000);
    for (int delay = 0; delay < 2; delay++) begin
      fork
        write(16'h0401, 32'h0BAD_0BAD);
        begin
          wait (csr_tw_busy);
          repeat (delay) @(posedge core_clk);
          #0.1;
          tw_store_busy = 1'b1;
          engine_on_store = 1'b1;
        end
      join
      tw_store_busy = 1'b0;
      engine_on_store = 1'b0;
      expect_read(16'h0002, 32'h40);
      write(16'h0002, 32'h40);
    end
    expect_read(16'h0401, 32'h2000_0001);

    // short-sequence window
    for (int w = 0; w < 113; w++) begin
      table_model[w] = random_word();
      write(16'h0800 + 16'(w), table_model[w]);
    end
    for (int w = 0; w < 113; w++) begin
      expect_read(16'h0800 + 16'(w), table_model[w]);
      if (table_words[w] != table_model[w]) fail("short-sequence table contents");
    end
    write(16'h0871, 32'hFFFF_FFFF);
    expect_read(16'h0871, 32'h0);
    if (table_words[113] != 32'h7AB1_E071) fail("write beyond the short-sequence window");

    // a register reset alone leaves the core registers alone, and the
    // acknowledge falls at its third edge with the request still held
    write(16'h0003, 32'h1357_9BDF);
    @(negedge reg_clk);
    csr_we = 1'b0;
    csr_addr = 16'h0000;
    csr_req = 1'b1;
    while (!csr_ack) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    edge_number = 0;
    while (csr_ack && edge_number < 10) begin
      @(posedge reg_clk);
      edge_number++;
      #0.1;
    end
    if (edge_number != 3) fail($sformatf("acknowledge fell at edge %0d of a register reset", edge_number));
    csr_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // a request waiting at release is taken at the fourth edge
    csr_we = 1'b0;
    csr_addr = 16'h0003;
    csr_req = 1'b1;
    edge_number = 0;
    while (!u_bridge.request) begin
      @(posedge reg_clk);
      edge_number++;
      #0.1;
    end
    if (edge_number != 4) fail($sformatf("request taken at edge %0d after the register reset", edge_number));
    while (!csr_ack) @(negedge reg_clk);
    if (csr_rdata != 32'h1357_9BDF) fail("core register changed by a register reset");
    csr_req = 1'b0;
    while (csr_ack) @(negedge reg_clk);

    // a core reset returns the registers to their reset values
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_read(16'h0003, 32'h0);
    expect_read(16'h0005, 32'h1);
    expect_read(16'h0100, 32'h0);

    // Register resets of two to three edges during the slowest access (a
    // twiddle write), swept against the core clock, each followed at once by
    // a read. The write is performed at most once, and the read gets its own
    // data, not an acknowledge left over from the write.
    access(1'b0, 16'h0402, '0, previous, ok);
    for (int offset = 0; offset < 200; offset++) begin
      performed_before = performed;
      fork
        access(1'b1, 16'h0402, 32'hA000_0000 + 32'(offset), data, ok);
        begin
          @(negedge reg_clk);
          #(0.113 * offset);
          reg_rst_n = 1'b0;
          #(10.1 + 0.7 * (offset % 7));
          reg_rst_n = 1'b1;
        end
      join
      expect_read(16'h0000, 32'h554C_5458);
      count = performed - performed_before - 1;
      if (count > 1) fail("access performed twice after a register reset");
      expect_read(16'h0402, count == 1 ? 32'hA000_0000 + 32'(offset) : previous);
      access(1'b0, 16'h0402, '0, previous, ok);
    end

    // core resets during accesses: the access completes with its own data
    for (int offset = 0; offset < 120; offset++) begin
      fork
        access(1'b1, 16'h0003, 32'hB000_0000 + 32'(offset), data, ok);
        begin
          @(negedge reg_clk);
          #(0.131 * offset);
          core_rst_n = 1'b0;
          #(1.9 + 0.2 * (offset % 11));
          core_rst_n = 1'b1;
        end
      join
      if (!ok) fail("access lost in a core reset");
      expect_read(16'h0000, 32'h554C_5458);
      access(1'b0, 16'h0003, '0, data, ok);
      if (data != 32'hB000_0000 + 32'(offset) && data != 32'h0) fail($sformatf("FREQ_WORD %h after a core reset", data));
      write(16'h0007, 32'h100 + 32'(offset));
      expect_read(16'h0007, 32'h100 + 32'(offset));
    end

    // an access in the first cycle after a core reset is performed
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      write(16'h0003, 32'h2468_ACE0);
    join
    expect_read(16'h0003, 32'h2468_ACE0);

    if (errors == 0) begin
      $display("UNIT PASS ultx_csr and ultx_csr_bridge");
    end else begin
      $display("UNIT FAIL ultx_csr and ultx_csr_bridge, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL ultx_csr and ultx_csr_bridge, watchdog");
    $finish;
  end

endmodule
