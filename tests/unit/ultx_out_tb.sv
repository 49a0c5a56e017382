`timescale 1ns/1ps

module ultx_out_tb;

  localparam int BODY = 4096;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;
  always #0.452 clk = ~clk;

  logic          rst_n = 1'b0;
  logic          port_rst_n = 1'b0;
  logic          out_clock_enable;
  logic          sym_strobe = 1'b0;
  logic          dfe_valid;
  logic          dfe_first;
  logic [15:0]   dfe_i;
  logic [15:0]   dfe_q;
  logic          dfe_ready = 1'b1;
  logic          out_if_req;
  logic          out_if_set;
  logic [1:0]    out_if_bank;
  logic [7:0]    out_if_addr;
  logic [1023:0] if_rdata;
  logic          out_push = 1'b0;
  logic          out_push_set = 1'b0;
  logic [31:0]   out_push_desc = '0;
  logic [7:0]    out_push_seq = '0;
  logic [3:0]    out_push_index = '0;
  logic          out_push_bank = 1'b0;
  logic          out_release;
  logic          out_release_set;
  logic          out_strobe_taken;
  logic          cfg_run = 1'b0;
  logic          cfg_half_sc = 1'b0;
  logic [31:0]   cfg_freq_word = '0;
  logic [7:0]    cfg_ta_target = '0;
  logic [3:0]    cfg_ta_rate = 4'd1;
  logic [6:0]    ta_applied;
  logic [31:0]   sym_count;
  logic [4:0]    sym_index;
  logic          miss_err;
  logic          strobe_err;
  logic          dfe_err;
  logic          ta_err;

  // the unit runs on its own gated clock, as in the block
  logic clock_open;
  logic gated_clk;

  always_latch begin
    if (!clk) begin
      clock_open = out_clock_enable || !rst_n || !port_rst_n;
    end
  end

  assign gated_clk = clk && clock_open;

  ultx_out dut (.*, .clk(gated_clk));

  // IFFT buffers: banks 0 to 3 are set 0, 4 to 7 set 1
  logic [127:0] memory [8][256];
  logic [127:0] bank_out [8];

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_out[b] <= {4{32'hDEAD_BEEF}};
    end
    if (out_if_req) begin
      bank_out[{out_if_set, out_if_bank}] <= memory[{out_if_set, out_if_bank}][out_if_addr];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if_rdata[128 * b +: 128] = bank_out[b];
    end
  end

  // sample k of a generation, full-range values
  function automatic logic [31:0] sample_of(int gen, int k);
    logic [31:0] h;
    h = 32'(k + 1) * 32'h9E37_79B1 ^ 32'(gen + 7) * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h ^ (h >> 12);
  endfunction

  // sample k sits at the digit-reversed location: lane is the first digit,
  // bank the digit sum of the other five, address the last four
  task automatic fill(int set, int gen);
    int i2;
    int bank;
    int lane;
    int addr;
    for (int k = 0; k < BODY; k++) begin
      i2 = 0;
      for (int d = 0; d < 6; d++) begin
        i2 = i2 * 4 + ((k >> (2 * d)) & 3);
      end
      lane = i2 >> 10;
      bank = 0;
      for (int d = 0; d < 5; d++) begin
        bank += (i2 >> (2 * d)) & 3;
      end
      bank = bank % 4;
      addr = i2 & 255;
      memory[set * 4 + bank][addr][32 * lane +: 32] = sample_of(gen, k);
    end
  endtask

  function automatic logic [15:0] saturate(longint v);
    if (v > 32767) begin
      return 16'h7FFF;
    end
    if (v < -32768) begin
      return 16'h8000;
    end
    return 16'(v);
  endfunction

  // coefficients from real arithmetic, independent of the unit's table
  function automatic logic [31:0] rotated(logic [31:0] x, logic [31:0] phi);
    int p;
    longint c;
    longint s;
    longint xi;
    longint xq;
    p = int'(((phi + 32'h0008_0000) >> 20) & 32'hFFF);
    c = longint'($floor(16384.0 * $cos(2.0 * PI * p / 4096.0) + 0.5));
    s = longint'($floor(16384.0 * $sin(2.0 * PI * p / 4096.0) + 0.5));
    xi = longint'($signed(x[15:0]));
    xq = longint'($signed(x[31:16]));
    return {saturate((xi * s + xq * c + 8192) >>> 14), saturate((xi * c - xq * s + 8192) >>> 14)};
  endfunction

  // expected symbols in the order they start
  typedef struct {
    bit          zeros;
    int          gen;
    int          prefix;
    logic [31:0] freq_base;
    logic [31:0] freq_word;
    bit          half;
    bit          may_cut;
    bit          lossy;
    int          applied;
  } expect_t;

  localparam int UNCHECKED = -1000;
  localparam int MISSED_SAMPLES = 4384;

  expect_t plan [$];
  expect_t now;
  bit      active = 1'b0;
  int      position = 0;
  int      first_edge = 0;
  int      skipped = 0;
  int      missing_at = -1;
  int      errors = 0;
  int      edge_count = 0;
  int      latency_due [$];
  int      strobes_sent = 0;
  int      strobes_taken = 0;
  int      miss_count = 0;
  int      strobe_count = 0;
  int      dfe_count = 0;
  int      ta_count = 0;
  int      ta_err_edges [$];
  int      taken = 0;
  logic [1:0] owned = '0;
  int      released [2] = '{0, 0};
  bit      forbid_read [2] = '{0, 0};
  int      last_read [2] = '{0, 0};

  task automatic fail(string text);
    $display("FAIL %0d: %s", edge_count, text);
    errors++;
  endtask

  function automatic logic [31:0] expected_at(expect_t e, int n);
    int k;
    int m;
    logic [31:0] phi;
    m = n - e.prefix;
    k = m < 0 ? m + BODY : m;
    phi = e.freq_base + 32'(n) * e.freq_word;
    if (e.half) begin
      phi = phi + (32'(m) << 19);
    end
    return rotated(sample_of(e.gen, k), phi);
  endfunction

  // monitor
  // Flops without a reset power up at random values, so the outputs are
  // checked only from the first edge after reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (reset_seen) begin
      check_outputs();
    end
    reset_seen = reset_seen || !rst_n;
  end

  task automatic check_outputs();
    if (latency_due.size() != 0 && latency_due[0] == edge_count) begin
      void'(latency_due.pop_front());
      if (!(dfe_valid && dfe_first)) begin
        fail("first sample not 3 cycles after the strobe");
      end
    end
    if (miss_err) miss_count++;
    if (strobe_err) strobe_count++;
    if (dfe_err) dfe_count++;
    if (ta_err) begin
      ta_count++;
      ta_err_edges.push_back(edge_count);
    end
    if (out_strobe_taken) strobes_taken++;
    if (out_if_req && !owned[out_if_set]) begin
      fail("read of a set that is not pushed");
    end
    if (out_if_req && forbid_read[out_if_set]) begin
      fail("read of a stale symbol");
    end
    if (out_if_req) begin
      last_read[out_if_set] = edge_count;
    end
    if (out_release && last_read[out_release_set] >= edge_count) begin
      fail("release before the last read was taken");
    end
    if (out_release) begin
      if (!owned[out_release_set]) begin
        fail("release of a set that is not pushed");
      end
      owned[out_release_set] = 1'b0;
      forbid_read[out_release_set] = 1'b0;
      released[out_release_set]++;
    end
    if (dfe_valid && dfe_ready) begin
      taken++;
      if (dfe_first) begin
        if (active && !now.may_cut && position != (now.zeros ? MISSED_SAMPLES : now.prefix + BODY)) begin
          fail($sformatf("symbol of %0d samples, expected %0d", position, now.zeros ? MISSED_SAMPLES : now.prefix + BODY));
        end
        if (plan.size() == 0) begin
          fail("symbol start with none planned");
        end else begin
          now = plan.pop_front();
        end
        if (now.applied != UNCHECKED && int'($signed(ta_applied)) != now.applied) begin
          fail($sformatf("TA_APPLIED %0d at a symbol start, expected %0d", $signed(ta_applied), now.applied));
        end
        active = 1'b1;
        position = 0;
        first_edge = edge_count;
      end
      if (!active) begin
        fail("sample outside a symbol");
      end else if (now.zeros) begin
        if ({dfe_q, dfe_i} != 32'b0) begin
          fail("nonzero sample in a missed period");
        end
        if (position >= MISSED_SAMPLES) begin
          fail("missed period longer than 4384 samples");
        end
      end else begin
        if (now.lossy) begin
          for (int hop = 0; hop < 16 && position < now.prefix + BODY && {dfe_q, dfe_i} != expected_at(now, position); hop++) begin
            if (skipped == 0) begin
              missing_at = position;
            end
            position++;
            skipped++;
          end
        end
        if (position >= now.prefix + BODY) begin
          fail("symbol longer than its prefix and body");
        end else if ({dfe_q, dfe_i} != expected_at(now, position)) begin
          fail($sformatf("sample %0d is %h, expected %h", position, {dfe_q, dfe_i}, expected_at(now, position)));
        end
      end
      position++;
    end
  endtask

  // stimulus
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic strobe_at(int edge_number, bit check_latency, bit cut = 1'b0);
    while (edge_count < edge_number - 1) begin
      @(negedge clk);
    end
    if (cut) begin
      now.may_cut = 1'b1;
    end
    sym_strobe = 1'b1;
    strobes_sent++;
    if (check_latency) begin
      latency_due.push_back(edge_number + 3);
    end
    @(negedge clk);
    sym_strobe = 1'b0;
  endtask

  task automatic push(int set, int gen, bit long_prefix, int seq, int index, bit bank, int at_edge = 0);
    fill(set, gen);
    @(negedge clk);
    while (edge_count < at_edge - 1) begin
      @(negedge clk);
    end
    owned[set] = 1'b1;
    out_push = 1'b1;
    out_push_set = 1'(set);
    out_push_desc = {29'b0, long_prefix, 2'b01};
    out_push_seq = 8'(seq);
    out_push_index = 4'(index);
    out_push_bank = bank;
    @(negedge clk);
    out_push = 1'b0;
  endtask

  // a symbol pushed after its strobe is dropped unread and its set released
  task automatic push_stale(int gen, bit long_prefix, int seq, int index, bit bank);
    int set;
    int free_before;
    wait_free(set);
    free_before = released[set];
    forbid_read[set] = 1'b1;
    push(set, gen, long_prefix, seq, index, bank);
    wait_edges(20);
    if (released[set] != free_before + 1) begin
      fail("symbol that missed its strobe not released");
    end
  endtask

  task automatic wait_free(output int set);
    while (owned == 2'b11) begin
      @(negedge clk);
    end
    set = owned[0] ? 1 : 0;
  endtask

  task automatic start_run(logic [31:0] freq_word, bit half, int target, int rate);
    cfg_run = 1'b0;
    wait_edges(8);
    owned = '0;
    cfg_freq_word = freq_word;
    cfg_half_sc = half;
    cfg_ta_target = 8'(target);
    cfg_ta_rate = 4'(rate);
    wait_edges(2);
    cfg_run = 1'b1;
    wait_edges(2);
  endtask

  // timing advance as the reference model paces it
  int tb_applied;
  int tb_target;
  int tb_last;
  bit tb_free;
  int tb_refused;

  function automatic void ta_run(int target);
    tb_target = target;
    tb_applied = target < -64 ? -64 : target > 63 ? 63 : target;
    tb_free = 1'b1;
    tb_refused = 0;
  endfunction

  function automatic void ta_retarget(int target);
    if (target != tb_target) begin
      tb_target = target;
      tb_free = 1'b1;
    end
  endfunction

  function automatic int ta_step(int symbol, int rate);
    int step;
    if (tb_target == tb_applied || (!tb_free && symbol - tb_last < (rate == 0 ? 1 : rate))) begin
      return 0;
    end
    tb_last = symbol;
    tb_free = 1'b0;
    step = tb_target > tb_applied ? 1 : -1;
    if (tb_applied + step < -64 || tb_applied + step > 63) begin
      tb_refused++;
      return 0;
    end
    tb_applied += step;
    return step;
  endfunction

  // burst plan: target and rate of symbol j are written just after strobe
  // j - 1, and a missing symbol is pushed only after its strobe. One more
  // symbol is pushed at the end and read ahead, but never sent, so it must
  // take no step.
  int burst_target [$];
  int burst_rate [$];
  bit burst_missing [$];
  int burst_strobes;

  function automatic void steady_plan(int count, int target, int rate);
    burst_target = {};
    burst_rate = {};
    burst_missing = {};
    for (int j = 0; j < count; j++) begin
      burst_target.push_back(target);
      burst_rate.push_back(rate);
      burst_missing.push_back(1'b0);
    end
  endfunction

  // a burst on the nominal strobe schedule
  task automatic burst(logic [31:0] freq_word, bit half, int first_gen);
    int count;
    int length [];
    int strobe_edge [];
    int last_sent;
    int missing;
    int miss_before;
    int strobe_before;
    int ta_before;
    logic [31:0] base;
    expect_t e;
    count = burst_target.size();
    length = new[count];
    strobe_edge = new[count];
    last_sent = -1;
    missing = 0;
    base = '0;
    ta_run(burst_target[0]);
    start_run(freq_word, half, burst_target[0], burst_rate[0]);
    miss_before = miss_count;
    strobe_before = strobe_count;
    ta_before = ta_count;
    for (int j = 0; j < count; j++) begin
      ta_retarget(burst_target[j]);
      if (burst_missing[j]) begin
        e = '{zeros: 1, gen: 0, prefix: 0, freq_base: '0, freq_word: '0, half: 0, may_cut: 0, lossy: 0,
              applied: tb_applied};
        length[j] = MISSED_SAMPLES;
        missing++;
      end else begin
        e = '{zeros: 0, gen: first_gen + j, prefix: 0, freq_base: base, freq_word: freq_word,
              half: half, may_cut: 0, lossy: 0, applied: 0};
        e.prefix = ((j % 3 == 2) ? 352 : 288) - ta_step(j, burst_rate[j]);
        e.applied = tb_applied;
        length[j] = e.prefix + BODY;
        last_sent = j;
      end
      plan.push_back(e);
      base = base + 32'(length[j]) * freq_word;
      strobe_edge[j] = j == 0 ? edge_count + 300 : strobe_edge[j - 1] + 9 * length[j - 1];
    end
    burst_strobes = 0;
    fork
      begin
        for (int j = 0; j < count; j++) begin
          strobe_at(strobe_edge[j], 1'b1);
          burst_strobes++;
          if (j + 1 < count) begin
            wait_edges(10);
            cfg_ta_target = 8'(burst_target[j + 1]);
            cfg_ta_rate = 4'(burst_rate[j + 1]);
          end
        end
      end
      begin
        int set;
        for (int j = 0; j <= count; j++) begin
          if (j < count && burst_missing[j]) begin
            while (burst_strobes <= j) begin
              @(negedge clk);
            end
            wait_edges(100);
            push_stale(first_gen + j, j % 3 == 2, j, j % 14, 1'(j / 14));
          end else begin
            wait_free(set);
            push(set, first_gen + j, j % 3 == 2, j, j % 14, 1'(j / 14));
          end
        end
      end
    join
    while (edge_count < strobe_edge[count - 1] + 9 * length[count - 1] + 20) begin
      @(negedge clk);
    end
    if (int'($signed(ta_applied)) != tb_applied) begin
      fail($sformatf("TA_APPLIED %0d, expected %0d", $signed(ta_applied), tb_applied));
    end
    if (ta_count - ta_before != tb_refused) begin
      fail($sformatf("%0d TA_ERR pulses, expected %0d", ta_count - ta_before, tb_refused));
    end
    if (miss_count - miss_before != missing || strobe_count != strobe_before) begin
      fail($sformatf("MISS_ERR %0d and STROBE_ERR %0d in a burst with %0d missing symbols",
                     miss_count - miss_before, strobe_count - strobe_before, missing));
    end
    if (sym_count != 32'(count)) begin
      fail($sformatf("SYM_COUNT %0d, expected %0d", sym_count, count));
    end
    if (last_sent >= 0 && sym_index != {1'(last_sent / 14), 4'(last_sent % 14)}) begin
      fail("SYM_INDEX wrong");
    end
  endtask

  // ready low for given cycles at given edges
  int stall_edge [$];
  int stall_length [$];
  bit ready_random = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (stall_edge.size() != 0 && edge_count + 1 == stall_edge[0]) begin
        dfe_ready = 1'b0;
        repeat (stall_length[0]) @(negedge clk);
        void'(stall_edge.pop_front());
        void'(stall_length.pop_front());
        dfe_ready = 1'b1;
      end else if (ready_random) begin
        dfe_ready = $urandom_range(0, 9) != 0;
      end
    end
  end

  // strobes from a list, beside the main sequence
  int strobe_plan [$];

  initial begin
    forever begin
      @(negedge clk);
      if (strobe_plan.size() != 0) begin
        strobe_at(strobe_plan[0], 1'b1);
        void'(strobe_plan.pop_front());
      end
    end
  end

  // shared by the test sequences
  expect_t e;
  int edge0;
  int set;
  int taken_before;
  int miss_before;
  int strobe_before;
  int ta_before;
  int late_prefix [6] = '{288, 287, 288, 287, 287, 287};
  int late_applied [6] = '{0, 1, 1, 2, 3, 4};
  logic [31:0] base;

  task automatic nominal_tests();
    // nominal bursts: frequency term, half subcarrier, both prefixes,
    // timing advance steps each way, random single-cycle stalls
    steady_plan(5, 5, 2);
    burst_target[0] = 2;
    burst(32'h0123_4567, 1'b1, 100);
    steady_plan(4, -6, 1);
    burst_target[0] = -3;
    burst(32'hFEDC_BA98, 1'b0, 200);
    ready_random = 1'b1;
    steady_plan(4, 1, 0);
    burst_target[0] = 0;
    burst_target[1] = 0;
    burst(32'h0000_1000, 1'b1, 300);
    ready_random = 1'b0;
    dfe_ready = 1'b1;
    wait_edges(40);
    if (miss_count != 0 || strobe_count != 0 || dfe_count != 0 || ta_count != 0) begin
      fail("error flag in a nominal burst");
    end

    // stalls of 32 cycles at every alignment to the sample tick are lossless
    start_run('0, 1'b1, 0, 1);
    tb_applied = 0;
    edge0 = edge_count + 300;
    for (int j = 0; j < 3; j++) begin
      e = '{zeros: 0, gen: 400 + j, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 0, lossy: 0, applied: UNCHECKED};
      plan.push_back(e);
      for (int a = 0; a < 9; a++) begin
        stall_edge.push_back(edge0 + j * 9 * 4384 + 1000 + 9 * 400 * a + 2 * a + j);
        stall_length.push_back(32);
      end
    end

    // and so is one that ends 8 cycles before a strobe, which keeps the
    // first sample at 3 cycles
    stall_edge.push_back(edge0 + 3 * 9 * 4384 - 8 - 32);
    stall_length.push_back(32);
    e = '{zeros: 0, gen: 403, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 0, lossy: 0, applied: UNCHECKED};
    plan.push_back(e);
    fork
      for (int j = 0; j < 4; j++) begin
        strobe_at(edge0 + j * 9 * 4384, 1'b1);
      end
      for (int j = 0; j < 4; j++) begin
        wait_free(set);
        push(set, 400 + j, 1'b0, j, j, 1'b0);
      end
    join
    while (edge_count < edge0 + 4 * 9 * 4384 + 20) begin
      @(negedge clk);
    end
    if (dfe_count != 0) begin
      fail("loss in a 32-cycle stall");
    end

    // A stall of 33 cycles from the first offer of a sample loses the fifth
    // sample that waits, once; a long stall loses more. Both set DFE_ERR.
    start_run('0, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    e = '{zeros: 0, gen: 500, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 1, lossy: 1, applied: UNCHECKED};
    plan.push_back(e);
    stall_edge.push_back(edge0 + 3 + 9 * 400);
    stall_length.push_back(33);
    stall_edge.push_back(edge0 + 5000);
    stall_length.push_back(80);
    skipped = 0;
    missing_at = -1;
    fork
      strobe_at(edge0, 1'b1);
      begin
        wait_free(set);
        push(set, 500, 1'b0, 0, 0, 1'b0);
      end
    join
    while (edge_count < edge0 + 9 * 400 + 100) begin
      @(negedge clk);
    end
    if (dfe_count != 1 || skipped != 1 || missing_at != 404) begin
      fail($sformatf("a 33-cycle stall gave DFE_ERR %0d times and lost %0d samples from %0d, expected 1, 1 and 404",
                     dfe_count, skipped, missing_at));
    end
    while (edge_count < edge0 + 9 * 4384 + 20) begin
      @(negedge clk);
    end
    if (dfe_count < 2 || skipped < 2) begin
      fail("a long stall was not flagged");
    end
  endtask

  task automatic error_tests();
    // errors: missed symbol, stale push, late and early strobes
    start_run('0, 1'b1, 0, 1);
    dfe_count = 0;
    edge0 = edge_count + 300;
    for (int j = 0; j < 2; j++) begin
      e = '{zeros: 0, gen: 600 + j, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 0, lossy: 0, applied: UNCHECKED};
      plan.push_back(e);
      wait_free(set);
      push(set, 600 + j, 1'b0, j, j, 1'b0);
    end
    strobe_at(edge0, 1'b1);
    strobe_at(edge0 + 9 * 4384, 1'b1);

    // symbol 2 misses its strobe and is pushed afterwards
    e = '{zeros: 1, gen: 0, prefix: 0, freq_base: '0, freq_word: '0, half: 0, may_cut: 0, lossy: 0, applied: UNCHECKED};
    plan.push_back(e);
    edge0 = edge0 + 2 * 9 * 4384;
    strobe_at(edge0, 1'b1);
    wait_edges(50);
    push_stale(602, 1'b0, 2, 2, 1'b0);

    // symbol 3 after the zeros period, symbol 4 on a late strobe
    for (int j = 3; j < 8; j++) begin
      e = '{zeros: 0, gen: 600 + j, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 0, lossy: 0, applied: UNCHECKED};
      plan.push_back(e);
    end
    fork
      begin
        for (int j = 3; j < 8; j++) begin
          wait_free(set);
          push(set, 600 + j, 1'b0, j, j, 1'b0);
        end
      end
      begin
        edge0 = edge0 + 9 * 4384;
        strobe_at(edge0, 1'b1);
        edge0 = edge0 + 9 * 4384 + 50;
        strobe_at(edge0, 1'b1);

        // symbol 5 five cycles early, after the last tick of symbol 4
        edge0 = edge0 + 9 * 4384 - 5;
        strobe_at(edge0, 1'b1);

        // symbol 6 twenty cycles early: the tail of symbol 5 is discarded
        edge0 = edge0 + 9 * 4384 - 20;
        strobe_at(edge0, 1'b1, 1'b1);

        // symbol 7 a thousand cycles early: the readout of 6 is aborted
        edge0 = edge0 + 9 * 4384 - 1000;
        strobe_at(edge0, 1'b1, 1'b1);
      end
    join
    while (edge_count < edge0 + 9 * 4384 + 100) begin
      @(negedge clk);
    end
    if (miss_count != 1 || strobe_count != 4 || dfe_count != 0) begin
      fail($sformatf("error flags MISS %0d STROBE %0d DFE %0d", miss_count, strobe_count, dfe_count));
    end
    if (owned != 0) begin
      fail("set not released after early strobes");
    end

    // early strobes at every alignment to the read pipeline: each symbol is
    // cut after about 200 samples, and the next starts 3 cycles after its strobe
    start_run(32'h0765_4321, 1'b1, 0, 1);
    strobe_before = strobe_count;
    edge0 = edge_count + 300;
    base = '0;
    for (int j = 0; j < 10; j++) begin
      e = '{zeros: 0, gen: 990 + j, prefix: 288, freq_base: base, freq_word: 32'h0765_4321, half: 1,
            may_cut: j < 9, lossy: 0, applied: 0};
      plan.push_back(e);
      base = base + 32'(MISSED_SAMPLES) * 32'h0765_4321;
    end
    for (int j = 0; j < 10; j++) begin
      strobe_plan.push_back(edge0);
      edge0 = edge0 + (j < 9 ? 1800 + j : 9 * MISSED_SAMPLES);
    end
    for (int j = 0; j < 10; j++) begin
      wait_free(set);
      push(set, 990 + j, 1'b0, j, j, 1'b0);
    end
    while (edge_count < edge0 + 20) begin
      @(negedge clk);
    end
    if (strobe_count - strobe_before != 9 || owned != 0) begin
      fail($sformatf("STROBE_ERR %0d with 9 early strobes, sets owned %b", strobe_count - strobe_before, owned));
    end
  endtask

  task automatic advance_tests();
    // timing advance at both ends of the range, with refused steps
    burst_target = {61, 100, 100, 100, -100, -100};
    burst_rate = {1, 1, 1, 1, 1, 1};
    burst_missing = {0, 0, 0, 0, 0, 0};
    burst(32'h00A1_B2C3, 1'b1, 900);
    burst_target = {-63, -128, -128, -128, 127, 127};
    burst_rate = {2, 2, 2, 2, 2, 2};
    burst(32'h0000_0000, 1'b0, 910);

    // missed symbols count in the pacing but take no step
    burst_target = {10, 20, 20, 20, 20, 20, 20, 20};
    burst_rate = {3, 3, 3, 3, 3, 3, 3, 3};
    burst_missing = {0, 0, 1, 0, 0, 1, 0, 0};
    burst(32'h3C5A_0F17, 1'b1, 920);

    // a target change seen at a missed symbol frees the next step
    burst_target = {0, 3, 3, 4, 4, 4};
    burst_rate = {4, 4, 4, 4, 4, 4};
    burst_missing = {0, 0, 0, 1, 0, 0};
    burst(32'h0100_0001, 1'b0, 930);
    burst_target = {0, 3, 3, 4, 3, 3};
    burst(32'h0000_0000, 1'b1, 960);

    // a refused step is an attempt, the first one right at RUN
    steady_plan(5, 100, 2);
    burst(32'h0000_0000, 1'b0, 970);

    // pacing over four symbols
    steady_plan(10, 10, 4);
    burst_target[0] = 0;
    burst(32'h0000_0000, 1'b1, 1020);

    // a target beyond the range is limited at RUN, the first strobe misses
    burst_target = {-128, -128, -128};
    burst_rate = {0, 0, 0};
    burst_missing = {1, 0, 0};
    burst(32'h8765_4321, 1'b1, 940);

    // the strobe after a missed period early, then late
    start_run(32'h0ABC_1234, 1'b1, 0, 1);
    miss_before = miss_count;
    strobe_before = strobe_count;
    edge0 = edge_count + 300;
    base = '0;
    for (int j = 0; j < 5; j++) begin
      e = '{zeros: j % 2, gen: 950 + j, prefix: 288, freq_base: base, freq_word: 32'h0ABC_1234, half: 1,
            may_cut: j == 1, lossy: 0, applied: 0};
      plan.push_back(e);
      base = base + 32'(MISSED_SAMPLES) * 32'h0ABC_1234;
    end
    wait_free(set);
    push(set, 950, 1'b0, 0, 0, 1'b0);
    strobe_at(edge0, 1'b1);
    for (int j = 1; j < 5; j += 2) begin
      edge0 = edge0 + 9 * MISSED_SAMPLES;
      strobe_at(edge0, 1'b1);
      wait_edges(100);
      push_stale(950 + j, 1'b0, j, j, 1'b0);
      wait_free(set);
      push(set, 951 + j, 1'b0, j + 1, j + 1, 1'b0);
      edge0 = edge0 + 9 * MISSED_SAMPLES + (j == 1 ? -100 : 40);
      strobe_at(edge0, 1'b1);
    end
    while (edge_count < edge0 + 9 * MISSED_SAMPLES + 20) begin
      @(negedge clk);
    end
    if (miss_count - miss_before != 2 || strobe_count - strobe_before != 2) begin
      fail($sformatf("MISS_ERR %0d and STROBE_ERR %0d around missed periods, expected 2 and 2",
                     miss_count - miss_before, strobe_count - strobe_before));
    end
    if (sym_count != 32'd5) begin
      fail($sformatf("SYM_COUNT %0d after two missed periods, expected 5", sym_count));
    end

    // symbols 2 and 3 pushed with their strobes, so read after them and late:
    // 2 is within the pacing, 3 steps, and 4 steps again at NSYM 1
    miss_before = miss_count;
    strobe_before = strobe_count;
    ta_before = ta_count;
    start_run('0, 1'b1, 0, 2);
    edge0 = edge_count + 300;
    foreach (late_prefix[j]) begin
      e = '{zeros: 0, gen: 980 + j, prefix: late_prefix[j], freq_base: '0, freq_word: '0, half: 1,
            may_cut: 0, lossy: 0, applied: late_applied[j]};
      plan.push_back(e);
    end
    for (int j = 0; j < 6; j++) begin
      if (j < 2 || j > 3) begin
        wait_free(set);
        push(set, 980 + j, 1'b0, j, j, 1'b0);
      end
      fork
        strobe_at(edge0, j < 2 || j > 3);
        if (j == 2 || j == 3) begin
          wait_free(set);
          push(set, 980 + j, 1'b0, j, j, 1'b0, edge0);
        end
      join
      wait_edges(10);
      cfg_ta_target = 8'd5;
      cfg_ta_rate = j < 3 ? 4'd2 : 4'd1;
      wait_edges(200);
      edge0 = first_edge - 3 + 9 * (late_prefix[j] + BODY);
    end
    while (edge_count < edge0 + 20) begin
      @(negedge clk);
    end
    if (int'($signed(ta_applied)) != 4 || ta_count != ta_before) begin
      fail("TA_APPLIED after symbols read after their strobes");
    end
    if (miss_count != miss_before || strobe_count != strobe_before) begin
      fail("error flag with symbols read after their strobes");
    end
    // a target written while the next symbol's first samples are still in
    // the pipe: the reader restarts them with the step
    start_run(32'h1234_5678, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    for (int j = 0; j < 3; j++) begin
      e = '{zeros: 0, gen: 1010 + j, prefix: j == 1 ? 287 : 288, freq_base: 32'(j == 2 ? 4384 + 4383 : 4384 * j) * 32'h1234_5678,
            freq_word: 32'h1234_5678, half: 1, may_cut: 0, lossy: 0, applied: j == 0 ? 0 : 1};
      plan.push_back(e);
    end
    wait_free(set);
    push(set, 1010, 1'b0, 0, 0, 1'b0);
    strobe_at(edge0, 1'b1);
    edge0 = edge0 + 9 * MISSED_SAMPLES;
    wait_free(set);
    push(set, 1011, 1'b0, 1, 1, 1'b0, edge0 - 56);
    while (edge_count < edge0 - 51) begin
      @(negedge clk);
    end
    cfg_ta_target = 8'd1;
    strobe_at(edge0, 1'b1);
    wait_free(set);
    push(set, 1012, 1'b0, 2, 2, 1'b0);
    edge0 = edge0 + 9 * 4383;
    strobe_at(edge0, 1'b1);
    while (edge_count < edge0 + 9 * MISSED_SAMPLES + 20) begin
      @(negedge clk);
    end
  endtask

  // A target written in the cycle 44 cycles before strobe 1 is seen by
  // symbol 1, one written a cycle later only by symbol 2. From 63 the same
  // writes give refused steps, with TA_ERR at the first sample of each.
  task automatic advance_window(int lead, int from, int target, int gen);
    int stepped;
    int strobe_edge [3];
    int length [3];
    logic [31:0] freq_base;
    stepped = lead >= 44 ? 1 : 2;
    start_run(32'h0135_7BDF, 1'b1, from, 1);
    ta_err_edges.delete();
    edge0 = edge_count + 300;
    freq_base = '0;
    for (int j = 0; j < 3; j++) begin
      e = '{zeros: 0, gen: gen + j, prefix: 288, freq_base: freq_base, freq_word: 32'h0135_7BDF, half: 1,
            may_cut: 0, lossy: 0, applied: from};
      if (j >= stepped && target < 64) begin
        e.applied = from + 1;
      end
      if (j == stepped && target < 64) begin
        e.prefix = 287;
      end
      plan.push_back(e);
      length[j] = e.prefix + BODY;
      strobe_edge[j] = j == 0 ? edge0 : strobe_edge[j - 1] + 9 * length[j - 1];
      freq_base = freq_base + 32'(length[j]) * 32'h0135_7BDF;
    end
    fork
      for (int j = 0; j < 3; j++) begin
        strobe_at(strobe_edge[j], 1'b1);
      end
      begin
        while (edge_count < strobe_edge[1] - lead - 1) begin
          @(negedge clk);
        end
        cfg_ta_target = 8'(target);
      end
      for (int j = 0; j < 3; j++) begin
        wait_free(set);
        push(set, gen + j, 1'b0, j, j, 1'b0);
      end
    join
    while (edge_count < strobe_edge[2] + 9 * length[2] + 20) begin
      @(negedge clk);
    end
    if (target < 64 && ta_err_edges.size() != 0) begin
      fail("TA_ERR with a step in range");
    end
    if (target >= 64 && ta_err_edges.size() != 3 - stepped) begin
      fail($sformatf("TA_ERR %0d times, expected %0d", ta_err_edges.size(), 3 - stepped));
    end
    foreach (ta_err_edges[k]) begin
      if (ta_err_edges[k] < strobe_edge[stepped + k] || ta_err_edges[k] > strobe_edge[stepped + k] + 3) begin
        fail($sformatf("TA_ERR at edge %0d, expected by the first sample of symbol %0d at %0d",
                       ta_err_edges[k], stepped + k, strobe_edge[stepped + k] + 3));
      end
    end
  endtask

  // Symbol 1, pushed two cycles before its strobe, starts late, and symbol 2,
  // pushed meanwhile, is decided only after symbol 1 has started. With no
  // step at all the frequency base still shows the order.
  task automatic late_start(int target, int gen);
    int prefix;
    prefix = target == 0 ? 288 : 287;
    start_run(32'h0F0F_0F0F, 1'b0, 0, 2);
    edge0 = edge_count + 300;
    for (int j = 0; j < 3; j++) begin
      e = '{zeros: 0, gen: gen + j, prefix: j == 1 ? prefix : 288, freq_base: 32'(j == 2 ? 4096 + prefix : 0) * 32'h0F0F_0F0F,
            freq_word: 32'h0F0F_0F0F, half: 0, may_cut: 0, lossy: 0, applied: j == 0 || target == 0 ? 0 : 1};
      e.freq_base = e.freq_base + 32'(j == 0 ? 0 : 4384) * 32'h0F0F_0F0F;
      plan.push_back(e);
    end
    wait_free(set);
    push(set, gen, 1'b0, 0, 0, 1'b0);
    strobe_at(edge0, 1'b1);
    wait_edges(10);
    cfg_ta_target = 8'(target);
    edge0 = edge0 + 9 * MISSED_SAMPLES;
    wait_free(set);
    push(set, gen + 1, 1'b0, 1, 1, 1'b0, edge0 - 2);
    strobe_at(edge0, 1'b0);
    wait_free(set);
    push(set, gen + 2, 1'b0, 2, 2, 1'b0);
    wait_edges(100);
    edge0 = first_edge - 3 + 9 * (prefix + BODY);
    strobe_at(edge0, 1'b1);
    while (edge_count < edge0 + 9 * MISSED_SAMPLES + 20) begin
      @(negedge clk);
    end
  endtask

  // A FREQ_WORD write is taken with the timing-advance step. Written during
  // symbol 1, up to 44 cycles before strobe 2, it acts from the first sample
  // of symbol 2, and written a cycle later only from symbol 3. Symbol 1 has
  // a long prefix shortened by a step and symbol 2 a step back, so every part
  // of a period's advance must use the word of its own samples.
  localparam logic [31:0] FIRST_WORD = 32'h0123_4567;
  localparam logic [31:0] SECOND_WORD = 32'h0389_ABCD;

  task automatic freq_write(int lead, int gen);
    int prefix [4] = '{288, 351, 289, 288};
    int applied [4] = '{0, 1, 0, 0};
    int strobe_edge [4];
    logic [31:0] word;
    logic [31:0] freq_base;
    start_run(FIRST_WORD, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    freq_base = '0;
    for (int j = 0; j < 4; j++) begin
      word = j == 3 || (j == 2 && (lead == 0 || lead >= 44)) ? SECOND_WORD : FIRST_WORD;
      e = '{zeros: 0, gen: gen + j, prefix: prefix[j], freq_base: freq_base, freq_word: word, half: 1,
            may_cut: 0, lossy: 0, applied: applied[j]};
      plan.push_back(e);
      strobe_edge[j] = j == 0 ? edge0 : strobe_edge[j - 1] + 9 * (prefix[j - 1] + BODY);
      freq_base = freq_base + 32'(prefix[j] + BODY) * word;
    end
    fork
      for (int j = 0; j < 4; j++) begin
        strobe_at(strobe_edge[j], 1'b1);
        if (j < 2) begin
          wait_edges(10);
          cfg_ta_target = 8'(1 - j);
        end
      end
      begin
        while (edge_count < (lead == 0 ? strobe_edge[1] + 8000 : strobe_edge[2] - lead) - 1) begin
          @(negedge clk);
        end
        cfg_freq_word = SECOND_WORD;
      end
      for (int j = 0; j < 4; j++) begin
        wait_free(set);
        push(set, gen + j, j == 1, j, j, 1'b0);
      end
    join
    while (edge_count < strobe_edge[3] + 9 * (prefix[3] + BODY) + 20) begin
      @(negedge clk);
    end
  endtask

  // A missed period keeps the word of the period before it, here symbol 0,
  // whether the new word was written during symbol 0 or during the zeros.
  // Symbol 2 takes the new word.
  task automatic freq_write_missed(int written_in, int gen);
    logic [31:0] freq_base;
    start_run(FIRST_WORD, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    freq_base = '0;
    for (int j = 0; j < 4; j++) begin
      e = '{zeros: j == 1, gen: gen + j, prefix: 288, freq_base: freq_base, freq_word: j < 2 ? FIRST_WORD : SECOND_WORD,
            half: 1, may_cut: 0, lossy: 0, applied: 0};
      plan.push_back(e);
      freq_base = freq_base + 32'(MISSED_SAMPLES) * e.freq_word;
    end
    fork
      for (int j = 0; j < 4; j++) begin
        strobe_at(edge0 + j * 9 * MISSED_SAMPLES, 1'b1);
      end
      begin
        while (edge_count < edge0 + written_in * 9 * MISSED_SAMPLES + 8000 - 1) begin
          @(negedge clk);
        end
        cfg_freq_word = SECOND_WORD;
      end
      begin
        wait_free(set);
        push(set, gen, 1'b0, 0, 0, 1'b0);
        while (edge_count < edge0 + 9 * MISSED_SAMPLES + 100) begin
          @(negedge clk);
        end
        push_stale(gen + 1, 1'b0, 1, 1, 1'b0);
        for (int j = 2; j < 4; j++) begin
          wait_free(set);
          push(set, gen + j, 1'b0, j, j, 1'b0);
        end
      end
    join
    while (edge_count < edge0 + 4 * 9 * MISSED_SAMPLES + 20) begin
      @(negedge clk);
    end
  endtask

  // a missed first period leaves SYM_INDEX as it was
  task automatic missed_first(logic [4:0] index);
    start_run(32'h0246_8ACE, 1'b1, 0, 1);
    miss_before = miss_count;
    edge0 = edge_count + 2000;
    e = '{zeros: 1, gen: 0, prefix: 0, freq_base: '0, freq_word: '0, half: 0, may_cut: 0, lossy: 0, applied: 0};
    plan.push_back(e);
    strobe_at(edge0, 1'b1);
    wait_edges(3000);
    if (miss_count != miss_before + 1) begin
      fail("no MISS_ERR at a missed first strobe");
    end
    if (sym_index != index) begin
      fail($sformatf("SYM_INDEX %h after a missed first period, expected %h", sym_index, index));
    end
    while (edge_count < edge0 + 9 * MISSED_SAMPLES + 20) begin
      @(negedge clk);
    end
  endtask

  // after a burst SYM_INDEX keeps its last symbol, and after a core reset 0
  task automatic missed_after_reset();
    steady_plan(5, 0, 1);
    burst(32'h0246_8ACE, 1'b1, 1120);
    missed_first(5'd4);
    cfg_run = 1'b0;
    wait_edges(20);
    port_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(4);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    owned = '0;
    wait_edges(4);
    if (sym_index != 0) begin
      fail("SYM_INDEX not 0 after a core reset");
    end
    missed_first(5'd0);
  endtask

  task automatic run_tests();
    // RUN falls with samples waiting behind a refused one: only that one is sent
    start_run('0, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    e = '{zeros: 0, gen: 700, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 1, lossy: 0, applied: UNCHECKED};
    plan.push_back(e);
    wait_free(set);
    push(set, 700, 1'b0, 0, 0, 1'b0);
    strobe_at(edge0, 1'b1);
    wait_edges(5000);
    while (!dfe_valid) begin
      @(negedge clk);
    end
    dfe_ready = 1'b0;
    wait_edges(10);

    // RUN falls in a cycle that also ticks a sample, with room in the skid buffer
    while ((edge_count - edge0) % 9 != 0) begin
      @(negedge clk);
    end
    cfg_run = 1'b0;
    wait_edges(20);
    taken_before = taken;
    dfe_ready = 1'b1;
    wait_edges(200);
    if (taken != taken_before + 1) begin
      fail($sformatf("%0d samples after RUN fell, expected 1", taken - taken_before));
    end
    if (out_clock_enable) begin
      fail("clock enable held after the output drained");
    end

    // a core reset in mid-symbol closes dfe_valid from its first edge,
    // here the edge that would have offered a refused sample again
    start_run('0, 1'b1, 0, 1);
    edge0 = edge_count + 300;
    e = '{zeros: 0, gen: 800, prefix: 288, freq_base: '0, freq_word: '0, half: 1, may_cut: 1, lossy: 0, applied: UNCHECKED};
    plan.push_back(e);
    wait_free(set);
    push(set, 800, 1'b0, 0, 0, 1'b0);
    strobe_at(edge0, 1'b1);
    wait_edges(2000);
    while (!dfe_valid) begin
      @(negedge clk);
    end
    dfe_ready = 1'b0;
    @(negedge clk);
    port_rst_n = 1'b0;
    @(negedge clk);
    if (dfe_valid) begin
      fail("dfe_valid after the first edge of a core reset");
    end
    rst_n = 1'b0;
    cfg_run = 1'b0;
    dfe_ready = 1'b1;
    wait_edges(4);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    taken_before = taken;
    wait_edges(50);
    if (taken != taken_before || dfe_valid) begin
      fail("output after a core reset");
    end
    if (sym_count != 0 || ta_applied != 0 || sym_index != 0) begin
      fail("status not reset");
    end
    owned = '0;
  endtask

  int expected_strobes;

  initial begin
    wait_edges(4);
    port_rst_n = 1'b1;
    wait_edges(1);
    rst_n = 1'b1;
    wait_edges(4);

    // the first strobe after power-up misses, and the flag counts start afresh
    missed_first(5'd0);
    miss_count = 0;

    nominal_tests();
    error_tests();
    advance_tests();
    late_start(5, 1030);
    late_start(0, 1040);
    advance_window(44, 0, 1, 1050);
    advance_window(43, 0, 1, 1060);
    advance_window(44, 63, 100, 1070);
    advance_window(43, 63, 100, 1080);
    freq_write(0, 1090);
    freq_write(44, 1094);
    freq_write(43, 1098);
    freq_write_missed(0, 1102);
    freq_write_missed(1, 1106);
    run_tests();
    missed_after_reset();

    expected_strobes = strobes_sent;
    if (strobes_taken != expected_strobes) begin
      fail("strobe count");
    end
    if (plan.size() != 0) begin
      fail($sformatf("%0d planned symbols not sent", plan.size()));
    end
    if (errors == 0) begin
      $display("UNIT PASS ultx_out, %0d samples", taken);
    end else begin
      $display("UNIT FAIL ultx_out, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL ultx_out, watchdog");
    $finish;
  end

endmodule
