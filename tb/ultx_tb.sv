module ultx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CSR_DEPTH = 8192;
  localparam int QAM_DEPTH = 262144;
  localparam int DFE_DEPTH = 524288;
  localparam int SYMBOL_DEPTH = 1024;
  localparam int LATE_DEPTH = 256;
  localparam int TICK = 9;
  localparam int SLOT = 14;
  localparam int ERROR_LIMIT = 12;
  localparam int MISMATCH_PRINT = 8;
  localparam int QUIET = 60;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FREQ_WORD = 16'h0003;
  localparam logic [15:0] ADDR_TA_TARGET = 16'h0004;
  localparam logic [15:0] ADDR_TA_RATE = 16'h0005;
  localparam logic [15:0] ADDR_TA_APPLIED = 16'h0006;
  localparam logic [15:0] ADDR_REF_AMPL = 16'h0007;
  localparam logic [15:0] ADDR_SYM_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_CYC_LAST = 16'h0009;
  localparam logic [15:0] ADDR_CYC_MAX = 16'h000A;
  localparam logic [15:0] ADDR_SYM_INDEX = 16'h000B;
  localparam logic [15:0] ADDR_DESC = 16'h0100;
  localparam logic [15:0] ADDR_TWIDDLE = 16'h0400;
  localparam logic [15:0] ADDR_SHORT_SEQ = 16'h0800;
  localparam int SHORT_SEQ_WORDS = 113;

  localparam logic [31:0] ID_VALUE = 32'h554C5458;
  localparam logic [31:0] REF_AMPL_RESET = 32'h00002D41;

  localparam int LEN_ERR = 0;
  localparam int ALLOC_ERR = 1;
  localparam int MISS_ERR = 2;
  localparam int STROBE_ERR = 3;
  localparam int DFE_ERR = 4;
  localparam int TA_ERR = 5;
  localparam int TW_ERR = 6;
  localparam int BUSY = 16;

  // clocks
  real core_period_ns = 0.904;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.904;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // the 1.301 ns offset keeps reg_clk edges off the 0.904 ns core grid
  initial begin
    #1.301;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ports
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic qam_valid = 1'b0;
  logic qam_last = 1'b0;
  logic [15:0] qam_i = '0;
  logic [15:0] qam_q = '0;
  wire qam_ready;
  wire dfe_valid;
  wire dfe_first;
  wire [15:0] dfe_i;
  wire [15:0] dfe_q;
  logic dfe_ready = 1'b1;
  logic sym_strobe = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  wire csr_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ultx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .qam_valid(qam_valid),
    .qam_last(qam_last),
    .qam_i(qam_i),
    .qam_q(qam_q),
    .qam_ready(qam_ready),
    .dfe_valid(dfe_valid),
    .dfe_first(dfe_first),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .dfe_ready(dfe_ready),
    .sym_strobe(sym_strobe),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping
  string test_name = "";
  string case_name = "";
  int error_count = 0;
  longint cycle = 0;
  longint progress_edge = 0;
  longint watchdog_limit = 3000000;
  longint wake_edge = -1;
  longint watch_edge = -1;
  event wake;
  event watch_wake;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == wake_edge)
      ->wake;
    if (cycle == watch_edge)
      ->watch_wake;
  end

  bit finished = 1'b0;
  event never;

  function automatic void fail(input string message);
    error_count++;
    if (!finished)
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // $finish lets the calling process run on to its next wait, so the verdict is printed once
  function automatic void finish_bench();
    if (!finished) begin
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    finished = 1'b1;
    $finish;
  endfunction

  task automatic abort_bench();
    finish_bench();
    @(never);
  endtask

  task automatic wait_edge(input longint edge_index);
    if (edge_index <= cycle)
      edge_index = cycle;
    wake_edge = edge_index;
    @(wake);
  endtask

  task automatic wait_cycles(input longint count);
    wait_edge(cycle + count);
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (error_count >= ERROR_LIMIT) begin
      if (!finished)
        $display("stopping after %0d errors", error_count);
      finish_bench();
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_bench();
    end
    if (cycle - progress_edge > 150000) begin
      fail($sformatf("watchdog: no QAM beat, DFE sample or register acknowledge for 150000 cycles in test %s", test_name));
      finish_bench();
    end
  end

  // port closure around resets; the first edge after time 0 counts as the first edge after a fall, so
  // that nothing is judged before the reset has acted, and the first three edges after a fall are not judged
  int core_high_edges = 0;
  int core_low_edges = 0;
  bit core_closed = 1'b1;
  int reg_high_edges = 0;
  int reg_low_edges = 0;
  bit reg_closed = 1'b1;
  bit qam_idle_required = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_edges < 1000)
        core_low_edges++;
      core_closed = core_low_edges > 3;
      core_high_edges = 0;
    end else begin
      if (core_high_edges < 1000)
        core_high_edges++;
      core_closed = core_high_edges <= 4;
      core_low_edges = 0;
    end
    if (core_closed) begin
      assert (!qam_ready) else $error("qam_ready is 1 while the core domain is in reset (cycle %0d)", cycle);
      assert (!dfe_valid) else $error("dfe_valid is 1 while the core domain is in reset (cycle %0d)", cycle);
    end
    if (qam_idle_required && core_rst_n)
      assert (!qam_ready) else $error("qam_ready is 1 with no data symbol pending (cycle %0d)", cycle);
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_low_edges < 1000)
        reg_low_edges++;
      reg_closed = reg_low_edges > 3;
      reg_high_edges = 0;
    end else begin
      if (reg_high_edges < 1000)
        reg_high_edges++;
      reg_closed = reg_high_edges <= 4;
      reg_low_edges = 0;
    end
    if (reg_closed)
      assert (!csr_ack) else $error("csr_ack is 1 while the register domain is in reset");
  end

  // register port protocol
  property ack_follows_request;
    @(posedge reg_clk) disable iff (!reg_rst_n) $rose(csr_ack) |-> csr_req;
  endproperty

  property ack_waits_for_release;
    @(posedge reg_clk) disable iff (!reg_rst_n) $fell(csr_ack) |-> !csr_req;
  endproperty

  property read_data_stable;
    @(posedge reg_clk) disable iff (!reg_rst_n) (csr_ack && $past(csr_ack)) |-> $stable(csr_rdata);
  endproperty

  property write_data_zero;
    @(posedge reg_clk) disable iff (!reg_rst_n) (csr_ack && csr_req && csr_we) |-> csr_rdata == 32'd0;
  endproperty

  assert property (ack_follows_request) else $error("csr_ack rose without csr_req");
  assert property (ack_waits_for_release) else $error("csr_ack fell while csr_req was still 1");
  assert property (read_data_stable) else $error("csr_rdata changed while csr_ack was 1");
  assert property (write_data_zero) else $error("csr_rdata is not 0 for a write");

  // register host; posted writes go out back to back, each request rising on the edge that sees the
  // previous acknowledge low
  int host_state = 0;
  bit host_go = 1'b0;
  bit host_done = 1'b0;
  bit host_aborted = 1'b0;
  bit host_lock = 1'b0;
  bit host_write = 1'b0;
  bit host_posted = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_read_data = '0;
  int host_wait = 0;
  logic [47:0] post_queue [$];
  int post_count = 0;

  function automatic void host_request(input bit write, input logic [15:0] address, input logic [31:0] data, input bit posted);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= write ? data : 32'hA5A5_5A5A;
    host_address = address;
    host_posted = posted;
    host_wait = 0;
    host_state = 1;
  endfunction

  // core edges from the call of an access to its csr_ack, the longest one so far
  longint host_call_edge = 0;
  longint host_ack_edge = 0;
  longint host_cycles_max = 0;

  function automatic bit host_next();
    logic [47:0] entry;
    if (post_queue.size() > 0) begin
      entry = post_queue.pop_front();
      host_request(1'b1, entry[47:32], entry[31:0], 1'b1);
      return 1'b1;
    end
    if (host_go) begin
      host_go = 1'b0;
      host_request(host_write, host_address, host_data, 1'b0);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_req <= 1'b0;
      if (host_state != 0) begin
        if (host_posted)
          fail($sformatf("posted write to 0x%04h aborted by a register reset", host_address));
        else begin
          host_aborted = 1'b1;
          host_done = 1'b1;
        end
        host_state = 0;
      end
    end else begin
      case (host_state)
        0: if (!csr_ack)
          void'(host_next());
        1: if (csr_ack) begin
          if (!host_posted) begin
            host_read_data = csr_rdata;
            host_ack_edge = cycle;
            if (cycle - host_call_edge > host_cycles_max)
              host_cycles_max = cycle - host_call_edge;
          end
          csr_req <= 1'b0;
          host_wait = 0;
          host_state = 2;
          progress_edge = cycle;
        end else begin
          host_wait++;
          if (host_wait == 2000)
            fail($sformatf("register access to 0x%04h got no csr_ack in 2000 reg_clk cycles", host_address));
        end
        2: if (!csr_ack) begin
          if (host_posted)
            post_count--;
          else
            host_done = 1'b1;
          host_state = 0;
          void'(host_next());
        end else begin
          host_wait++;
          if (host_wait == 2000)
            fail($sformatf("csr_ack for 0x%04h stayed 1 for 2000 reg_clk cycles after csr_req fell", host_address));
        end
        default: host_state = 0;
      endcase
    end
  end

  task automatic csr_post(input logic [15:0] address, input logic [31:0] data);
    post_queue.push_back({address, data});
    post_count++;
  endtask

  task automatic csr_drain();
    wait (post_count == 0);
  endtask

  task automatic host_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    wait (!host_lock && post_count == 0);
    host_lock = 1'b1;
    host_call_edge = cycle;
    host_write = write;
    host_address = address;
    host_data = data;
    host_done = 1'b0;
    host_aborted = 1'b0;
    host_go = 1'b1;
  endtask

  task automatic host_finish(output logic [31:0] data, output bit aborted);
    wait (host_done);
    data = host_read_data;
    aborted = host_aborted;
    host_lock = 1'b0;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    host_start(1'b1, address, data);
    host_finish(unused, aborted);
    if (aborted)
      fail($sformatf("write to 0x%04h aborted", address));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit aborted;
    host_start(1'b0, address, 32'd0);
    host_finish(data, aborted);
    if (aborted)
      fail($sformatf("read of 0x%04h aborted", address));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  // case vectors
  logic [51:0] csr_vector [CSR_DEPTH];
  logic [39:0] qam_vector [QAM_DEPTH];
  logic [39:0] dfe_vector [DFE_DEPTH];
  logic [35:0] sym_vector [SYMBOL_DEPTH];
  logic [59:0] late_vector [LATE_DEPTH];
  logic [35:0] count_vector [8];
  int csr_lines = 0;
  int qam_lines = 0;
  int dfe_lines = 0;
  int sym_lines = 0;
  int late_lines = 0;
  int sym_base [SYMBOL_DEPTH];

  // statements of case.txt
  int lead_first = -1;
  int lead_earliest = -1;
  int lead_steady = -1;
  logic [6:0] case_flags = '0;
  int case_ta_final = 0;
  int case_ta_count = 0;
  int case_ta [SYMBOL_DEPTH];
  int case_refused_first = -1;

  // configuration decoded from csr.hex
  logic [31:0] desc_table [64];
  logic [31:0] ctrl_value = '0;
  logic [31:0] freq_word = '0;
  int qam_segments = 0;
  int segment_start [SYMBOL_DEPTH];
  int segment_length [SYMBOL_DEPTH];
  int segment_symbol [SYMBOL_DEPTH];
  bit stream_is_case = 1'b0;
  logic [31:0] twiddle_shadow [1024];
  bit twiddle_known [1024];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // a short file leaves the sentinel in its last expected line, a long one overwrites the line after it
  function automatic bit lines_ok(input string what, input int lines, input logic [3:0] top, input logic [3:0] after);
    if (top == 4'hF) begin
      fail($sformatf("case %s: %s has fewer lines than count.hex gives (%0d)", case_name, what, lines));
      return 1'b0;
    end
    if (after != 4'hF) begin
      fail($sformatf("case %s: %s has more lines than count.hex gives (%0d)", case_name, what, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int text_find(input string text, input string word);
    for (int index = 0; index + word.len() <= text.len(); index++)
      if (text.substr(index, index + word.len() - 1) == word)
        return index;
    return -1;
  endfunction

  // the signed numbers in a text, into case_ta
  function automatic int number_list(input string text);
    int count;
    int value;
    bit negative;
    bit digits;
    byte character;
    count = 0;
    value = 0;
    negative = 1'b0;
    digits = 1'b0;
    for (int index = 0; index <= text.len(); index++) begin
      character = index < text.len() ? text.getc(index) : 8'h20;
      if (character == "-") begin
        negative = 1'b1;
      end else if (character >= "0" && character <= "9") begin
        value = 10 * value + int'(character - "0");
        digits = 1'b1;
      end else begin
        if (digits && count < SYMBOL_DEPTH) begin
          case_ta[count] = negative ? -value : value;
          count++;
        end
        value = 0;
        negative = 1'b0;
        digits = 1'b0;
      end
    end
    return count;
  endfunction

  task automatic read_case_text(input string path);
    int descriptor;
    int value;
    int position;
    bit flags_found;
    bit final_found;
    bit refused_found;
    string line;
    string refused;
    string names [7];
    names = '{"LEN_ERR", "ALLOC_ERR", "MISS_ERR", "STROBE_ERR", "DFE_ERR", "TA_ERR", "TW_ERR"};
    lead_first = -1;
    lead_earliest = -1;
    lead_steady = -1;
    case_flags = '0;
    case_ta_count = 0;
    flags_found = 1'b0;
    final_found = 1'b0;
    refused_found = 1'b0;
    case_refused_first = -1;
    refused = "refused timing-advance steps at symbols:";
    descriptor = $fopen(path, "r");
    for (int count = 0; count < 400 && descriptor != 0; count++) begin
      if ($fgets(line, descriptor) == 0)
        break;
      if ($sscanf(line, "First strobe: at least %d cycles", value) == 1)
        lead_first = value;
      if ($sscanf(line, "The earliest first strobe is %d cycles", value) == 1)
        lead_earliest = value;
      if ($sscanf(line, "From a first strobe at %d cycles", value) == 1)
        lead_steady = value;
      if ($sscanf(line, "TA_APPLIED after the case: %d", value) == 1) begin
        case_ta_final = value;
        final_found = 1'b1;
      end
      position = text_find(line, "TA_APPLIED in each symbol:");
      if (position == 0)
        case_ta_count = number_list(line.substr(26, line.len() - 1));
      position = text_find(line, refused);
      if (position >= 0) begin
        refused_found = 1'b1;
        if ($sscanf(line.substr(position + refused.len(), line.len() - 1), "%d", value) == 1)
          case_refused_first = value;
      end
      position = text_find(line, "STATUS error flags after the case:");
      if (position == 0) begin
        flags_found = 1'b1;
        foreach (names[flag])
          if (text_find(line, names[flag]) >= 0)
            case_flags[flag] = 1'b1;
        if (case_flags == 0 && text_find(line, "none") < 0)
          fail($sformatf("case %s: case.txt names no known status flag: %s", case_name, line));
      end
    end
    if (descriptor != 0)
      $fclose(descriptor);
    if (lead_first < 0 || !flags_found || !final_found || !refused_found)
      fail($sformatf("case %s: case.txt lacks the first strobe, the status flags, the refused steps or the final TA_APPLIED", case_name));
    if (lead_earliest < 0)
      lead_earliest = lead_first;
    if (lead_steady < 0)
      lead_steady = lead_first;
  endtask

  task automatic load_case(input string name);
    string folder;
    string files [6];
    int total;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    files = '{"count.hex", "csr.hex", "qam.hex", "dfe.hex", "sym.hex", "case.txt"};
    foreach (files[index])
      if (!file_exists({folder, files[index]})) begin
        fail($sformatf("case %s: %s%s is missing", name, folder, files[index]));
        abort_bench();
      end

    // line counts, with a fifth for late.hex
    foreach (count_vector[index])
      count_vector[index] = 36'hF_0000_0000;
    $readmemh({folder, "count.hex"}, count_vector);
    if (count_vector[3][35:32] == 4'hF || count_vector[5][35:32] != 4'hF) begin
      fail($sformatf("case %s: count.hex must have four or five lines", name));
      abort_bench();
    end
    csr_lines = int'(count_vector[0][31:0]);
    qam_lines = int'(count_vector[1][31:0]);
    dfe_lines = int'(count_vector[2][31:0]);
    sym_lines = int'(count_vector[3][31:0]);
    late_lines = count_vector[4][35:32] == 4'hF ? 0 : int'(count_vector[4][31:0]);
    if (csr_lines < 1 || csr_lines >= CSR_DEPTH || qam_lines >= QAM_DEPTH || dfe_lines < 1 || dfe_lines >= DFE_DEPTH
        || sym_lines < 1 || sym_lines >= SYMBOL_DEPTH || late_lines >= LATE_DEPTH) begin
      fail($sformatf("case %s: line counts %0d %0d %0d %0d %0d are empty or too large for the bench",
                     name, csr_lines, qam_lines, dfe_lines, sym_lines, late_lines));
      abort_bench();
    end
    if (late_lines > 0 && !file_exists({folder, "late.hex"})) begin
      fail($sformatf("case %s: count.hex gives %0d late writes and late.hex is missing", name, late_lines));
      abort_bench();
    end

    // vectors
    foreach (csr_vector[index])
      csr_vector[index] = {4'hF, 48'd0};
    foreach (qam_vector[index])
      qam_vector[index] = {4'hF, 36'd0};
    foreach (dfe_vector[index])
      dfe_vector[index] = {4'hF, 36'd0};
    foreach (sym_vector[index])
      sym_vector[index] = {4'hF, 32'd0};
    foreach (late_vector[index])
      late_vector[index] = {4'hF, 56'd0};
    $readmemh({folder, "csr.hex"}, csr_vector);
    if (qam_lines > 0)
      $readmemh({folder, "qam.hex"}, qam_vector);
    $readmemh({folder, "dfe.hex"}, dfe_vector);
    $readmemh({folder, "sym.hex"}, sym_vector);
    if (late_lines > 0)
      $readmemh({folder, "late.hex"}, late_vector);
    if (!lines_ok("csr.hex", csr_lines, csr_vector[csr_lines - 1][51:48], csr_vector[csr_lines][51:48])
        || !lines_ok("dfe.hex", dfe_lines, dfe_vector[dfe_lines - 1][39:36], dfe_vector[dfe_lines][39:36])
        || !lines_ok("sym.hex", sym_lines, sym_vector[sym_lines - 1][35:32], sym_vector[sym_lines][35:32])
        || (qam_lines > 0 && !lines_ok("qam.hex", qam_lines, qam_vector[qam_lines - 1][39:36], qam_vector[qam_lines][39:36]))
        || (late_lines > 0 && !lines_ok("late.hex", late_lines, late_vector[late_lines - 1][59:56], late_vector[late_lines][59:56])))
      abort_bench();
    read_case_text({folder, "case.txt"});

    // symbols
    total = 0;
    for (int symbol = 0; symbol < sym_lines; symbol++) begin
      sym_base[symbol] = total;
      if (sym_vector[symbol][31:0] < 32'd4096 || sym_vector[symbol][31:0] > 32'd4500)
        fail($sformatf("case %s: sym.hex line %0d gives %0d samples", name, symbol + 1, sym_vector[symbol][31:0]));
      total += int'(sym_vector[symbol][31:0]);
    end
    if (total != dfe_lines)
      fail($sformatf("case %s: sym.hex adds up to %0d samples, dfe.hex has %0d", name, total, dfe_lines));
    for (int symbol = 0; symbol < sym_lines; symbol++)
      if (dfe_vector[sym_base[symbol]][32] !== 1'b1)
        fail($sformatf("case %s: dfe.hex line %0d starts symbol %0d without its first flag", name, sym_base[symbol] + 1, symbol));
    if (case_ta_count != 0 && case_ta_count != sym_lines)
      fail($sformatf("case %s: case.txt gives TA_APPLIED for %0d of %0d symbols", name, case_ta_count, sym_lines));

    // configuration
    foreach (desc_table[index])
      desc_table[index] = '0;
    ctrl_value = '0;
    freq_word = '0;
    for (int line = 0; line < csr_lines; line++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = csr_vector[line][47:32];
      data = csr_vector[line][31:0];
      if (address >= ADDR_DESC && address < ADDR_DESC + 16'h40)
        desc_table[address - ADDR_DESC] = data;
      if (address == ADDR_CTRL)
        ctrl_value = data;
      if (address == ADDR_FREQ_WORD)
        freq_word = data;
    end
    if (csr_vector[csr_lines - 1][47:32] != ADDR_CTRL || csr_vector[csr_lines - 1][0] != 1'b1)
      fail($sformatf("case %s: csr.hex does not end with a CTRL write that sets RUN", name));

    // QAM symbols
    qam_segments = 0;
    for (int beat = 0; beat < qam_lines; beat++) begin
      if (beat == 0 || qam_vector[beat - 1][32]) begin
        segment_start[qam_segments] = beat;
        segment_length[qam_segments] = 0;
        qam_segments++;
      end
      segment_length[qam_segments - 1]++;
    end
    if (qam_lines > 0 && !qam_vector[qam_lines - 1][32])
      fail($sformatf("case %s: the last line of qam.hex has no last flag", name));
    if (error_count > 0)
      abort_bench();
    $display("case %s: %0d register writes, %0d late writes, %0d QAM beats in %0d symbols, %0d symbols of %0d samples, first strobe %0d or %0d",
             name, csr_lines, late_lines, qam_lines, qam_segments, sym_lines, dfe_lines, lead_earliest, lead_steady);
  endtask

  // descriptors
  function automatic bit smooth_count(input int count);
    if (count < 1 || count > 270)
      return 1'b0;
    while (count % 2 == 0)
      count /= 2;
    while (count % 3 == 0)
      count /= 3;
    while (count % 5 == 0)
      count /= 5;
    return count == 1;
  endfunction

  // symbol k + 2 latches by the strobe of symbol k, so a late write after strobe k reaches symbol k + 3 on
  function automatic bit late_reaches(input int line, input int symbol);
    return int'(late_vector[line][55:48]) <= symbol - 3;
  endfunction

  function automatic int bank_of(input int symbol);
    int bank;
    bank = int'(ctrl_value[2]);
    for (int line = 0; line < late_lines; line++)
      if (late_reaches(line, symbol) && late_vector[line][47:32] == ADDR_CTRL)
        bank = int'(late_vector[line][2]);
    return bank;
  endfunction

  function automatic logic [31:0] descriptor_of(input int symbol);
    int bank;
    logic [15:0] address;
    logic [31:0] descriptor;
    bank = bank_of(symbol);
    address = ADDR_DESC + 16'(32 * bank + symbol % SLOT);
    descriptor = desc_table[32 * bank + symbol % SLOT];
    for (int line = 0; line < late_lines; line++)
      if (late_reaches(line, symbol) && late_vector[line][47:32] == address)
        descriptor = late_vector[line][31:0];
    return descriptor;
  endfunction

  function automatic bit data_symbol(input int symbol);
    logic [31:0] descriptor;
    int start_rb;
    int count;
    descriptor = descriptor_of(symbol);
    start_rb = int'(descriptor[11:3]);
    count = int'(descriptor[20:12]);
    return descriptor[1:0] == 2'd1 && smooth_count(count) && start_rb + count <= 273;
  endfunction

  // the plan symbol that each QAM symbol belongs to
  function automatic void map_segments(input int symbols);
    int segment;
    segment = 0;
    for (int symbol = 0; symbol < symbols; symbol++)
      if (data_symbol(symbol)) begin
        if (segment < SYMBOL_DEPTH)
          segment_symbol[segment] = symbol;
        segment++;
      end
    if (stream_is_case && segment != qam_segments)
      fail($sformatf("case %s: qam.hex holds %0d symbols, the descriptors give %0d data symbols", case_name, qam_segments, segment));
  endfunction

  // plan of the symbols that the strobes start
  int plan_count = 0;
  int plan_source [SYMBOL_DEPTH];
  int plan_length [SYMBOL_DEPTH];
  int plan_shift [SYMBOL_DEPTH];
  bit plan_checked [SYMBOL_DEPTH];
  int plan_cut_min [SYMBOL_DEPTH];

  function automatic void plan_from_vectors(input int count);
    if (count > sym_lines)
      count = sym_lines;
    plan_count = count;
    for (int symbol = 0; symbol < count; symbol++) begin
      plan_source[symbol] = symbol;
      plan_length[symbol] = int'(sym_vector[symbol][31:0]);
      plan_shift[symbol] = 0;
      plan_checked[symbol] = 1'b1;
      plan_cut_min[symbol] = -1;
    end
  endfunction

  // QAM source: full rate, a credit of qam_step per cycle against qam_period per beat, or paced
  // from the opening of each symbol's input window; beat qam_held is left to another process
  logic [32:0] qam_stream [QAM_DEPTH];
  int qam_total = 0;
  int qam_next = 0;
  int qam_taken = 0;
  int qam_segments_taken = 0;
  int qam_next_segment = 0;
  int qam_next_beat = 0;
  longint qam_segment_edge [SYMBOL_DEPTH];
  bit qam_enable = 1'b0;
  int qam_step = 1;
  int qam_period = 1;
  int qam_credit = 0;
  bit qam_paced = 1'b0;
  bit qam_random = 1'b0;
  bit qam_dummy = 1'b0;
  int qam_held = -1;
  logic [15:0] qam_lfsr = 16'hACE1;
  longint run_edge = 0;

  function automatic void stream_from_vectors();
    for (int beat = 0; beat < qam_lines; beat++)
      qam_stream[beat] = qam_vector[beat][32:0];
    qam_total = qam_lines;
    stream_is_case = 1'b1;
  endfunction

  function automatic void qam_restart();
    qam_next = 0;
    qam_taken = 0;
    qam_segments_taken = 0;
    qam_next_segment = 0;
    qam_next_beat = 0;
    qam_credit = 0;
  endfunction

  // the window of data symbol k + 2 opens at the strobe of symbol k; symbols 0 and 1 come at full rate
  function automatic bit paced_beat_due();
    int symbol;
    longint opening;
    symbol = segment_symbol[qam_next_segment];
    if (symbol < 2)
      return 1'b1;
    else if (strobe_count > symbol - 2)
      opening = strobe_seen[symbol - 2];
    else
      return 1'b0;
    return cycle * qam_step >= opening * qam_step + longint'(qam_next_beat) * qam_period;
  endfunction

  function automatic logic [32:0] qam_pop();
    logic [32:0] beat;
    beat = qam_stream[qam_next];
    if (beat[32]) begin
      qam_next_segment++;
      qam_next_beat = 0;
    end else begin
      qam_next_beat++;
    end
    qam_next++;
    if (!qam_paced)
      qam_credit -= qam_period;
    return beat;
  endfunction

  always @(posedge core_clk) begin
    bit present;
    if (qam_valid && qam_ready) begin
      qam_taken++;
      progress_edge = cycle;
      if (qam_last) begin
        qam_segment_edge[qam_segments_taken] = cycle;
        qam_segments_taken++;
      end
    end
    if (qam_credit < 4 * qam_period)
      qam_credit += qam_step;
    qam_lfsr = {qam_lfsr[14:0], qam_lfsr[15] ^ qam_lfsr[13] ^ qam_lfsr[12] ^ qam_lfsr[10]};
    if (!qam_enable) begin
      qam_valid <= 1'b0;
    end else if (qam_dummy && qam_next >= qam_total) begin
      qam_valid <= 1'b1;
      {qam_last, qam_q, qam_i} <= {1'b1, 16'h5A5A, 16'hA5A5};
    end else if (!qam_valid || qam_ready) begin
      if (qam_paced)
        present = qam_next < qam_total && paced_beat_due();
      else
        present = qam_next < qam_total && qam_credit >= qam_period && !(qam_random && qam_lfsr[2:0] == 3'd0);
      present &= qam_next != qam_held;
      qam_valid <= present;
      if (present)
        {qam_last, qam_q, qam_i} <= qam_pop();
    end
  end

  // strobes
  bit strobe_on = 1'b0;
  longint strobe_first = 0;
  int strobe_count = 0;
  longint strobe_drive [SYMBOL_DEPTH];
  longint strobe_seen [SYMBOL_DEPTH];

  always @(posedge core_clk) begin
    longint due;
    sym_strobe <= 1'b0;
    if (strobe_on && strobe_count < plan_count) begin
      if (strobe_count == 0)
        due = strobe_first;
      else
        due = strobe_drive[strobe_count - 1] + TICK * plan_length[strobe_count - 1] + plan_shift[strobe_count];
      if (cycle == due) begin
        sym_strobe <= 1'b1;
        strobe_drive[strobe_count] = cycle;
        strobe_seen[strobe_count] = cycle + 1;
        strobe_count++;
      end else if (cycle > due) begin
        fail($sformatf("strobe %0d was due at cycle %0d, before the plan was ready", strobe_count, due));
        strobe_on = 1'b0;
      end
    end
  end

  // back-pressure: dfe_ready is 0 in the cycles sampled at edges stall_from to stall_from + stall_cycles - 1
  longint stall_from = -1;
  int stall_cycles = 0;

  always @(posedge core_clk)
    dfe_ready <= !(cycle + 1 >= stall_from && cycle + 1 < stall_from + stall_cycles);

  // DFE monitor
  int monitor_mode = 0;
  int monitor_symbol = -1;
  int monitor_position = 0;
  bit monitor_complete = 1'b0;
  longint monitor_samples = 0;
  longint monitor_last_take = -1;
  longint monitor_last_offer = -1000;
  longint monitor_last_stall = -1000;
  longint monitor_quiet_until = 0;
  int monitor_mismatches = 0;
  int monitor_drops = 0;
  bit monitor_drop_allowed = 1'b0;
  int monitor_latency_min = 1000000;
  int monitor_latency_max = -1;
  int monitor_symbol_samples [SYMBOL_DEPTH];
  longint monitor_first_edge [SYMBOL_DEPTH];
  int monitor_drop_first = -1;

  function automatic void monitor_restart(input int mode);
    monitor_mode = mode;
    monitor_symbol = -1;
    monitor_position = 0;
    monitor_complete = 1'b0;
    monitor_last_take = -1;
  endfunction

  function automatic logic [32:0] expected_sample(input int symbol, input int position);
    if (plan_source[symbol] < 0)
      return {position == 0, 32'd0};
    return dfe_vector[sym_base[plan_source[symbol]] + position][32:0];
  endfunction

  function automatic string sample_text(input logic [32:0] sample);
    return $sformatf("first %0d i %0d q %0d", sample[32], $signed(sample[15:0]), $signed(sample[31:16]));
  endfunction

  // timing checks pause while back-pressure or a deliberate strobe change settles
  function automatic bit quiet_window();
    return cycle - monitor_last_stall <= QUIET || cycle < monitor_quiet_until;
  endfunction

  function automatic void close_symbol();
    int symbol;
    symbol = monitor_symbol;
    monitor_symbol_samples[symbol] = monitor_position;
    if (plan_cut_min[symbol] >= 0) begin
      if (monitor_position < plan_cut_min[symbol] || monitor_position > plan_length[symbol])
        fail($sformatf("symbol %0d was cut after %0d samples, expected %0d to %0d",
                       symbol, monitor_position, plan_cut_min[symbol], plan_length[symbol]));
    end else if (monitor_position != plan_length[symbol]) begin
      fail($sformatf("symbol %0d has %0d samples, expected %0d", symbol, monitor_position, plan_length[symbol]));
    end
  endfunction

  function automatic void open_symbol();
    int symbol;
    int latency;
    symbol = monitor_symbol;
    if (symbol >= strobe_count) begin
      fail($sformatf("symbol %0d started before its strobe", symbol));
      return;
    end
    if (strobe_count > symbol + 1)
      fail($sformatf("symbol %0d started after the strobe of symbol %0d", symbol, strobe_count - 1));
    latency = int'(cycle - strobe_seen[symbol]);
    monitor_first_edge[symbol] = cycle;
    if (!quiet_window()) begin
      if (latency < monitor_latency_min)
        monitor_latency_min = latency;
      if (latency > monitor_latency_max)
        monitor_latency_max = latency;
      if (latency != 3)
        fail($sformatf("symbol %0d: first sample %0d cycles after its strobe, the specification gives exactly 3 (limit 8)", symbol, latency));
      if (symbol > 0 && plan_shift[symbol] == 0 && plan_cut_min[symbol - 1] < 0 && monitor_last_take >= 0
          && cycle - monitor_last_take != TICK)
        fail($sformatf("symbol %0d: first sample %0d cycles after the last sample of symbol %0d, the stream must be continuous",
                       symbol, cycle - monitor_last_take, symbol - 1));
    end
  endfunction

  function automatic bit realign(input logic [32:0] got);
    for (int skip = 1; skip <= 48; skip++) begin
      if (monitor_position + skip >= plan_length[monitor_symbol])
        return 1'b0;
      if (expected_sample(monitor_symbol, monitor_position + skip) == got) begin
        monitor_drop_first = monitor_position;
        monitor_position += skip;
        monitor_drops += skip;
        if (!finished)
          $display("symbol %0d: %0d samples dropped before sample %0d (cycle %0d)", monitor_symbol, skip, monitor_position, cycle);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_sample();
    logic [32:0] got;
    logic [32:0] expected;
    got = {dfe_first, dfe_q, dfe_i};
    monitor_samples++;
    progress_edge = cycle;
    if (monitor_mode == 2)
      return;
    if (monitor_mode == 0) begin
      fail($sformatf("DFE sample taken with no symbol planned: %s", sample_text(got)));
      return;
    end
    if (dfe_first) begin
      if (monitor_symbol >= 0 && !monitor_complete)
        close_symbol();
      monitor_symbol++;
      monitor_position = 0;
      if (monitor_symbol >= plan_count) begin
        fail($sformatf("symbol %0d started, the test plans %0d", monitor_symbol, plan_count));
        monitor_mode = 2;
        return;
      end
      open_symbol();
    end else if (monitor_symbol < 0) begin
      fail($sformatf("DFE sample without dfe_first before the first symbol: %s", sample_text(got)));
      return;
    end else if (monitor_position >= plan_length[monitor_symbol]) begin
      fail($sformatf("symbol %0d: sample %0d beyond its %0d samples", monitor_symbol, monitor_position, plan_length[monitor_symbol]));
      return;
    end
    expected = expected_sample(monitor_symbol, monitor_position);
    if (!plan_checked[monitor_symbol])
      expected = {monitor_position == 0, got[31:0]};
    if (got !== expected && !(monitor_drop_allowed && !dfe_first && plan_checked[monitor_symbol] && realign(got))) begin
      monitor_mismatches++;
      if (monitor_mismatches <= MISMATCH_PRINT)
        fail($sformatf("DFE mismatch in symbol %0d (case symbol %0d) at sample %0d, dfe.hex line %0d: expected %s, got %s",
                       monitor_symbol, plan_source[monitor_symbol], monitor_position,
                       plan_source[monitor_symbol] < 0 ? 0 : sym_base[plan_source[monitor_symbol]] + monitor_position + 1,
                       sample_text(expected), sample_text(got)));
    end
    if (!quiet_window() && !dfe_first && monitor_last_take >= 0 && cycle - monitor_last_take != TICK)
      fail($sformatf("symbol %0d: sample %0d taken %0d cycles after the previous one", monitor_symbol, monitor_position, cycle - monitor_last_take));
    monitor_position++;
    monitor_last_take = cycle;
    if (monitor_symbol == plan_count - 1 && monitor_position == plan_length[monitor_symbol]) begin
      close_symbol();
      monitor_complete = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!dfe_ready)
      monitor_last_stall = cycle;
    if (core_rst_n && !core_closed) begin
      if (dfe_valid && monitor_mode == 1 && !quiet_window())
        assert (cycle - monitor_last_offer >= TICK)
          else $error("dfe_valid offered %0d cycles after the previous sample, the cadence is %0d (cycle %0d)", cycle - monitor_last_offer, TICK, cycle);
      if (dfe_valid)
        monitor_last_offer = cycle;
      if (dfe_valid && dfe_ready)
        take_sample();
    end
  end

  // test sequences
  int lead_cycles = 40000;
  int lead_extra = 0;
  int first_input_segment = -1;
  int first_input_margin = 0;
  logic [31:0] run_ctrl;

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20.3;
    reg_rst_n = 1'b1;
    #7.7;
    core_rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic core_reset(input int cycles);
    #0.13;
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    #0.29;
    core_rst_n = 1'b1;
    wait_cycles(6);
  endtask

  // REF_SEQ with its root q raised by N_ZC of the REF_ZC word beside it, which must leave every
  // sequence unchanged because the generator reduces q by one subtraction of N_ZC
  bit root_raise = 1'b0;
  int roots_raised = 0;

  function automatic logic [31:0] raised_root(input logic [15:0] address, input logic [31:0] data);
    logic [11:0] root;
    logic [11:0] modulus;
    modulus = '0;
    for (int line = 0; line < csr_lines; line++)
      if (csr_vector[line][47:32] == address + 16'd1)
        modulus = csr_vector[line][11:0];
    root = data[20:9];
    if (modulus == 0 || root >= modulus || 13'(root) + 13'(modulus) >= 13'h1000)
      return data;
    return {data[31:21], root + modulus, data[8:0]};
  endfunction

  function automatic bit is_ref_seq(input logic [15:0] address);
    return address >= ADDR_DESC && address < ADDR_DESC + 16'h40 && address[4] && address[3:0] < 4'd4 && !address[0];
  endfunction

  // every write of csr.hex but the final CTRL write; a twiddle that the store already holds is
  // skipped, because the store keeps its contents through a reset of either domain
  task automatic configure();
    for (int line = 0; line < csr_lines - 1; line++) begin
      logic [15:0] address;
      logic [31:0] data;
      int entry;
      address = csr_vector[line][47:32];
      data = csr_vector[line][31:0];
      if (root_raise && is_ref_seq(address) && raised_root(address, data) != data) begin
        data = raised_root(address, data);
        roots_raised++;
      end
      entry = int'(address - ADDR_TWIDDLE);
      if (address >= ADDR_TWIDDLE && address < ADDR_TWIDDLE + 16'h0400) begin
        if (!twiddle_known[entry] || twiddle_shadow[entry] != data)
          csr_post(address, data);
        twiddle_shadow[entry] = data;
        twiddle_known[entry] = 1'b1;
      end else begin
        csr_post(address, data);
      end
    end
    csr_drain();
    run_ctrl = csr_vector[csr_lines - 1][31:0];
    if (root_raise && roots_raised == 0)
      fail($sformatf("case %s: no Zadoff-Chu root to raise", case_name));
  endtask

  // RUN, then the first strobe after the lead, or a given number of cycles after RUN
  task automatic start_burst(input longint first_after_run);
    bit any_data;
    qam_enable = 1'b0;
    strobe_on = 1'b0;
    wait_cycles(2);
    qam_restart();
    strobe_count = 0;
    monitor_restart(1);
    any_data = 1'b0;
    for (int symbol = 0; symbol < plan_count; symbol++)
      any_data |= data_symbol(symbol);
    map_segments(sym_lines);
    qam_enable = 1'b1;
    qam_idle_required = !any_data;
    csr_write(ADDR_CTRL, run_ctrl);
    run_edge = cycle;
    if (first_after_run >= 0) begin
      strobe_first = run_edge + first_after_run;
    end else begin
      strobe_first = run_edge + lead_cycles + lead_extra;
      if (first_input_segment >= 0) begin
        wait (qam_segments_taken > first_input_segment);
        if (qam_segment_edge[first_input_segment] + first_input_margin > strobe_first)
          strobe_first = qam_segment_edge[first_input_segment] + first_input_margin;
      end
    end
    strobe_first += plan_shift[0];
    strobe_on = 1'b1;
  endtask

  task automatic wait_plan();
    wait (monitor_complete);
    wait_cycles(40 * TICK);
  endtask

  task automatic stop_burst();
    logic [31:0] data;
    csr_write(ADDR_CTRL, run_ctrl & ~32'd1);
    qam_idle_required = 1'b1;
    strobe_on = 1'b0;
    qam_enable = 1'b0;
    monitor_mode = 0;
    wait_cycles(200);
    csr_read(ADDR_STATUS, data);
    if (data[BUSY])
      fail("STATUS.BUSY is still 1 after RUN was cleared");
  endtask

  // a burst without strobes, cleared a given number of cycles after RUN; RUN loads TA_APPLIED with
  // TA_TARGET limited to -64 to 63
  task automatic abandon_burst(input longint clear_after, input logic [7:0] target, input logic [6:0] applied);
    bit any_data;
    any_data = 1'b0;
    for (int symbol = 0; symbol < plan_count; symbol++)
      any_data |= data_symbol(symbol);
    qam_enable = 1'b0;
    strobe_on = 1'b0;
    monitor_mode = 0;
    wait_cycles(2);
    qam_restart();
    qam_enable = 1'b1;
    qam_idle_required = !any_data;
    csr_write(ADDR_TA_TARGET, {24'd0, target});
    csr_write(ADDR_CTRL, run_ctrl);
    run_edge = cycle;
    csr_expect(ADDR_TA_APPLIED, 32'hFFFF_FFFF, {25'd0, applied}, $sformatf("TA_APPLIED after RUN with TA_TARGET %0d", $signed(target)));
    wait_edge(run_edge + clear_after);
    stop_burst();
  endtask

  function automatic logic [31:0] case_register(input logic [15:0] address);
    logic [31:0] data;
    data = reset_value(address);
    for (int line = 0; line < csr_lines; line++)
      if (csr_vector[line][47:32] == address)
        data = csr_vector[line][31:0];
    return data;
  endfunction

  task automatic expect_status(input logic [6:0] expected, input logic [6:0] ignore, input string when);
    logic [31:0] data;
    csr_read(ADDR_STATUS, data);
    if ((data[6:0] & ~ignore) !== (expected & ~ignore))
      fail($sformatf("%s: STATUS flags 0x%02h, expected 0x%02h (bits 0x%02h not judged)", when, data[6:0], expected, ignore));
  endtask

  task automatic clear_status(input logic [6:0] flags);
    csr_write(ADDR_STATUS, {25'd0, flags});
  endtask

  function automatic logic [6:0] flag(input int position);
    return 7'(1 << position);
  endfunction

  // counters after a burst that sent every planned symbol
  task automatic check_counters(output int cycles_max);
    logic [31:0] count;
    logic [31:0] last;
    logic [31:0] largest;
    longint period;
    csr_read(ADDR_SYM_COUNT, count);
    if (count != plan_count)
      fail($sformatf("SYM_COUNT reads %0d after %0d symbols", count, plan_count));
    csr_read(ADDR_CYC_LAST, last);
    csr_read(ADDR_CYC_MAX, largest);
    period = TICK * plan_length[0];
    for (int symbol = 1; symbol < plan_count; symbol++)
      if (strobe_seen[symbol] - strobe_seen[symbol - 1] < period)
        period = strobe_seen[symbol] - strobe_seen[symbol - 1];
    if (last == 0 || largest < last)
      fail($sformatf("CYC_LAST %0d and CYC_MAX %0d are inconsistent", last, largest));
    if (largest > period)
      fail($sformatf("CYC_MAX %0d exceeds the shortest symbol period seen at the strobes (%0d cycles)", largest, period));
    if (largest < 1024)
      fail($sformatf("CYC_MAX %0d is below the 1024 cycles the mapper needs to write one IFFT buffer", largest));
    cycles_max = int'(largest);
  endtask

  task automatic summary(input string extra);
    if (!finished)
      $display("SUMMARY test=%s case=%s symbols=%0d samples=%0d beats=%0d latency=%0d..%0d mismatches=%0d drops=%0d cycles=%0d%s",
               test_name, case_name, monitor_symbol + 1, monitor_samples, qam_taken,
               monitor_latency_min, monitor_latency_max, monitor_mismatches, monitor_drops, cycle, extra);
  endtask

  // Register writes that late.hex places after a strobe, each acknowledged at least WINDOW_END cycles
  // before the next strobe. They start right after the strobe. With ta_midway a TA_TARGET write waits
  // half a symbol period, after the next symbol's reader has started, and a write to late_end_address
  // starts so that it ends just inside the window.
  localparam int WINDOW_END = 44;
  bit ta_midway = 1'b0;
  logic [15:0] late_end_address = 16'hFFFF;
  longint late_end_margin = -1;

  // the edge that samples the strobe of the symbol after the given one
  function automatic longint next_strobe_seen(input int symbol);
    return strobe_drive[symbol] + TICK * plan_length[symbol] + plan_shift[symbol + 1] + 1;
  endfunction

  task automatic late_writes();
    for (int line = 0; line < late_lines; line++) begin
      int after;
      logic [15:0] address;
      longint window_end;
      after = int'(late_vector[line][55:48]);
      address = late_vector[line][47:32];
      if (after >= plan_count)
        break;
      wait (strobe_count > after);
      window_end = after + 1 < plan_count ? next_strobe_seen(after) - WINDOW_END : -1;
      if (ta_midway && address == ADDR_TA_TARGET)
        while (cycle < strobe_drive[after] + TICK * plan_length[after] / 2)
          @(posedge core_clk);
      if (address == late_end_address && window_end >= 0)
        while (cycle < window_end - host_cycles_max - 2)
          @(posedge core_clk);
      csr_write(address, late_vector[line][31:0]);
      if (window_end >= 0 && host_ack_edge > window_end)
        fail($sformatf("late write %0d, due after strobe %0d, acknowledged %0d cycles before the next strobe, the window ends %0d before",
                       line, after, next_strobe_seen(after) - host_ack_edge, WINDOW_END));
      if (address == late_end_address && window_end >= 0 && (late_end_margin < 0 || window_end - host_ack_edge < late_end_margin))
        late_end_margin = window_end - host_ack_edge;
    end
  endtask

  // SYM_INDEX, TA_APPLIED and TA_ERR in the course of every symbol; each is reported at its first miss
  task automatic watch_symbols();
    logic [31:0] data;
    bit index_failed;
    bit advance_failed;
    bit refusal_failed;
    index_failed = 1'b0;
    advance_failed = 1'b0;
    refusal_failed = 1'b0;
    for (int symbol = 0; symbol < plan_count; symbol++) begin
      wait (strobe_count > symbol);
      watch_edge = strobe_drive[symbol] + 3000;
      @(watch_wake);
      csr_read(ADDR_SYM_INDEX, data);
      if (!index_failed && data[4:0] != {1'(bank_of(symbol)), 4'(symbol % SLOT)}) begin
        fail($sformatf("SYM_INDEX reads 0x%02h in symbol %0d, expected index %0d of bank %0d",
                       data[4:0], symbol, symbol % SLOT, bank_of(symbol)));
        index_failed = 1'b1;
      end
      if (case_ta_count > symbol) begin
        csr_read(ADDR_TA_APPLIED, data);
        if (!advance_failed && $signed(data[6:0]) != case_ta[symbol]) begin
          fail($sformatf("TA_APPLIED reads %0d in symbol %0d, expected %0d", $signed(data[6:0]), symbol, case_ta[symbol]));
          advance_failed = 1'b1;
        end
      end
      csr_read(ADDR_STATUS, data);
      if (!refusal_failed && data[TA_ERR] != (case_refused_first >= 0 && symbol >= case_refused_first)) begin
        fail($sformatf("TA_ERR reads %0d in symbol %0d, the first refused step is in symbol %0d",
                       data[TA_ERR], symbol, case_refused_first));
        refusal_failed = 1'b1;
      end
    end
  endtask

  // with early_last_held, the beat that ends QAM symbol 0 early waits for a write of 1 to LEN_ERR and is
  // offered in the instant in which csr_ack rises; the write is complete by then, so the flag that the beat
  // sets must stay
  bit early_last_held = 1'b0;

  function automatic int early_last_beat();
    int points;
    points = 0;
    for (int symbol = 0; symbol < sym_lines && points == 0; symbol++)
      if (data_symbol(symbol))
        points = 12 * int'(descriptor_of(symbol)[20:12]);
    if (qam_segments == 0 || segment_length[0] >= points) begin
      fail($sformatf("case %s: QAM symbol 0 does not end early", case_name));
      return -1;
    end
    return segment_start[0] + segment_length[0] - 1;
  endfunction

  task automatic early_last_after_write();
    logic [31:0] unused;
    bit aborted;
    wait (qam_enable && qam_next == qam_held && !qam_valid);
    host_start(1'b1, ADDR_STATUS, {25'd0, flag(LEN_ERR)});
    @(posedge csr_ack);
    {qam_last, qam_q, qam_i} = qam_pop();
    qam_valid = 1'b1;
    qam_held = -1;
    host_finish(unused, aborted);
    if (aborted)
      fail("write of 1 to LEN_ERR aborted");
    csr_expect(ADDR_STATUS, 32'(flag(LEN_ERR)), 32'(flag(LEN_ERR)), "LEN_ERR after an early qam_last offered at the acknowledge of a write clearing it");
  endtask

  // one case as it stands, after a power-up or a core reset
  task automatic play_case(input int symbols, input bit earliest);
    int cycles_max;
    plan_from_vectors(symbols);
    stream_from_vectors();
    lead_cycles = earliest ? lead_earliest : lead_steady;
    configure();
    if (early_last_held)
      qam_held = early_last_beat();
    fork
      late_writes();
      watch_symbols();
      if (qam_held >= 0)
        early_last_after_write();
    join_none
    start_burst(-1);
    wait_plan();
    if (plan_count == sym_lines) begin
      expect_status(case_flags, 7'd0, "after the last symbol");
      csr_expect(ADDR_TA_APPLIED, 32'h7F, 32'(case_ta_final), "TA_APPLIED after the last symbol");
    end
    check_counters(cycles_max);
    if (test_name == "workload" && !finished)
      $display("FIGURE symbol_cycles %0d", cycles_max);
    stop_burst();
    summary($sformatf(" first_strobe=%0d cyc_max=%0d%s%s", strobe_first - run_edge, cycles_max,
                      root_raise ? $sformatf(" roots_raised=%0d", roots_raised) : "",
                      late_end_margin >= 0 ? $sformatf(" late_end_margin=%0d", late_end_margin) : ""));
  endtask

  task automatic run_case(input string name, input bit earliest);
    load_case(name);
    watchdog_limit = 300000 + 45000 * longint'(sym_lines);
    power_up();
    play_case(sym_lines, earliest);
  endtask

  // workload at the average rate of the input window
  task automatic run_throttle();
    int cycles_max;
    load_case("workload");
    plan_from_vectors(3);
    stream_from_vectors();
    watchdog_limit = 900000;
    qam_paced = 1'b1;
    qam_step = 10;
    qam_period = 89;
    lead_cycles = lead_steady;
    power_up();
    configure();
    start_burst(-1);
    wait_plan();
    expect_status(7'd0, 7'd0, "after the last symbol");
    check_counters(cycles_max);
    stop_burst();
    summary($sformatf(" cycles_per_beat=8.9 from symbol 2, first_strobe=%0d", strobe_first - run_edge));
  endtask

  function automatic bit is_mapped(input logic [15:0] address);
    if (address <= ADDR_SYM_INDEX)
      return 1'b1;
    if (address >= ADDR_TWIDDLE && address < ADDR_TWIDDLE + 16'h0400)
      return 1'b1;
    if (address >= ADDR_SHORT_SEQ && address < ADDR_SHORT_SEQ + SHORT_SEQ_WORDS)
      return 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      logic [15:0] base;
      base = ADDR_DESC + 16'(32 * bank);
      if (address >= base && address < base + 16'd14)
        return 1'b1;
      if (address >= base + 16'h10 && address < base + 16'h14)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // writable fields
  function automatic logic [31:0] field_mask(input logic [15:0] address);
    if (address == ADDR_CTRL)
      return 32'h7;
    if (address == ADDR_FREQ_WORD)
      return 32'hFFFF_FFFF;
    if (address == ADDR_TA_TARGET)
      return 32'hFF;
    if (address == ADDR_TA_RATE)
      return 32'hF;
    if (address == ADDR_REF_AMPL)
      return 32'hFFFF;
    if (address >= ADDR_TWIDDLE && address < ADDR_TWIDDLE + 16'h0400)
      return 32'hFFFF_FFFF;
    // 3600 bits end half-way through the last word
    if (address == ADDR_SHORT_SEQ + SHORT_SEQ_WORDS - 1)
      return 32'h0000_FFFF;
    if (address >= ADDR_SHORT_SEQ && address < ADDR_SHORT_SEQ + SHORT_SEQ_WORDS)
      return 32'hFFFF_FFFF;
    if (address >= ADDR_DESC && address < ADDR_DESC + 16'h40) begin
      if (address[3:0] < 4'd14 && !address[4])
        return 32'h03FF_FFFF;
      if (address[4] && address[3:0] < 4'd4)
        return address[0] ? 32'hFFFF_FFFF : 32'h001F_FFFF;
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    if (address == ADDR_ID)
      return ID_VALUE;
    if (address == ADDR_TA_RATE)
      return 32'd1;
    if (address == ADDR_REF_AMPL)
      return REF_AMPL_RESET;
    return 32'd0;
  endfunction

  // CTRL.RUN stays clear while the map is probed
  function automatic logic [31:0] probe_pattern(input logic [15:0] address, input bit inverted);
    logic [31:0] pattern;
    pattern = 32'h9E37_79B9 ^ (32'(address) * 32'h0101_0101);
    if (inverted)
      pattern = ~pattern;
    if (address == ADDR_CTRL)
      pattern &= 32'hFFFF_FFFE;
    return pattern;
  endfunction

  function automatic logic [31:0] probe_result(input logic [15:0] address, input bit inverted);
    if (field_mask(address) == 0)
      return reset_value(address);
    return probe_pattern(address, inverted) & field_mask(address);
  endfunction

  // csr.hex loads only the twiddle entries that the case reads, so the others hold whatever the
  // store held before
  function automatic bit twiddle_loaded(input int entry);
    for (int line = 0; line < csr_lines; line++)
      if (csr_vector[line][47:32] == ADDR_TWIDDLE + 16'(entry))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] twiddle_of(input int entry);
    for (int line = 0; line < csr_lines; line++)
      if (csr_vector[line][47:32] == ADDR_TWIDDLE + 16'(entry))
        return csr_vector[line][31:0];
    fail($sformatf("case %s: csr.hex does not load twiddle entry %0d", case_name, entry));
    return 32'd0;
  endfunction

  function automatic int last_twiddle();
    int entry;
    entry = -1;
    for (int line = 0; line < csr_lines; line++)
      if (csr_vector[line][47:32] >= ADDR_TWIDDLE && csr_vector[line][47:32] < ADDR_TWIDDLE + 16'h0400)
        entry = int'(csr_vector[line][47:32] - ADDR_TWIDDLE);
    return entry;
  endfunction

  // every register, descriptor and reference word, three short-sequence words and the twiddle
  // store while idle, with a QAM beat offered all along
  int probed = 0;

  task automatic probe_registers();
    logic [15:0] named [12] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FREQ_WORD, ADDR_TA_TARGET, ADDR_TA_RATE,
                                ADDR_TA_APPLIED, ADDR_REF_AMPL, ADDR_SYM_COUNT, ADDR_CYC_LAST, ADDR_CYC_MAX, ADDR_SYM_INDEX};
    logic [15:0] unmapped [14] = '{16'h000C, 16'h00FF, 16'h010E, 16'h0114, 16'h011F, 16'h012E, 16'h0134,
                                   16'h0200, 16'h03FF, 16'h0871, 16'h0900, 16'h1000, 16'h8001, 16'hFFFF};
    logic [15:0] probe [$];
    logic [31:0] pattern;
    qam_total = 0;
    qam_dummy = 1'b1;
    qam_enable = 1'b1;
    foreach (named[index])
      probe.push_back(named[index]);
    for (int bank = 0; bank < 2; bank++) begin
      for (int symbol = 0; symbol < 14; symbol++)
        probe.push_back(ADDR_DESC + 16'(32 * bank + symbol));
      for (int word = 0; word < 4; word++)
        probe.push_back(ADDR_DESC + 16'(32 * bank + 16 + word));
    end
    probe.push_back(ADDR_SHORT_SEQ);
    probe.push_back(ADDR_SHORT_SEQ + 16'd57);
    probe.push_back(ADDR_SHORT_SEQ + 16'(SHORT_SEQ_WORDS - 1));

    // reset values
    foreach (probe[index])
      csr_expect(probe[index], 32'hFFFF_FFFF, reset_value(probe[index]), "reset value");

    // a pattern and its inverse; bits outside the fields read 0
    foreach (probe[index]) begin
      csr_write(probe[index], probe_pattern(probe[index], 1'b0));
      csr_expect(probe[index], 32'hFFFF_FFFF, probe_result(probe[index], 1'b0), "read-back");
      csr_write(probe[index], probe_pattern(probe[index], 1'b1));
      csr_expect(probe[index], 32'hFFFF_FFFF, probe_result(probe[index], 1'b1), "read-back of the inverted pattern");
    end

    // unmapped addresses read 0 and alias nothing
    foreach (unmapped[index]) begin
      if (is_mapped(unmapped[index]))
        fail($sformatf("bench table error: 0x%04h is mapped", unmapped[index]));
      csr_write(unmapped[index], 32'hFFFF_FFFF);
      csr_expect(unmapped[index], 32'hFFFF_FFFF, 32'd0, "unmapped address");
    end
    foreach (probe[index])
      csr_expect(probe[index], 32'hFFFF_FFFF, probe_result(probe[index], 1'b1), "after the unmapped writes");

    // write-clear of CYC_MAX and STATUS while idle
    csr_write(ADDR_CYC_MAX, 32'hFFFF_FFFF);
    csr_expect(ADDR_CYC_MAX, 32'hFFFF_FFFF, 32'd0, "CYC_MAX after a write");
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after writing ones while idle");

    // both halves of twiddle words in both macros
    for (int entry = 0; entry < 1024; entry += 73) begin
      pattern = 32'h1357_9BDF * (entry + 1);
      csr_write(ADDR_TWIDDLE + 16'(entry), pattern);
      csr_write(ADDR_TWIDDLE + 16'(entry ^ 1), ~pattern);
      csr_expect(ADDR_TWIDDLE + 16'(entry), 32'hFFFF_FFFF, pattern, "twiddle read-back");
      csr_expect(ADDR_TWIDDLE + 16'(entry ^ 1), 32'hFFFF_FFFF, ~pattern, "twiddle read-back of the other half");
      twiddle_known[entry] = 1'b0;
      twiddle_known[entry ^ 1] = 1'b0;
    end
    expect_status(7'd0, 7'd0, "after idle accesses");
    probed = probe.size() + $size(unmapped);
    qam_enable = 1'b0;
    qam_dummy = 1'b0;
  endtask

  // the first edge from the given one on at which a sample is due on the undisturbed 9-cycle grid
  function automatic longint next_offer(input longint from);
    longint offset;
    offset = (from - monitor_last_take + TICK - 1) / TICK;
    return monitor_last_take + TICK * offset;
  endfunction

  // the register map, then the small case with a strobe that finds no symbol, a late and an early
  // strobe, twiddle accesses during the IFFT, back-pressure and an invalid allocation
  task automatic run_errors();
    int invalid;
    int out;
    logic [31:0] descriptor;
    logic [31:0] data;
    int data_before;
    int invalid_segment;
    int bank;
    int drop_due;
    int drops_before;
    load_case("small");
    if (freq_word != 0)
      fail("case small sets FREQ_WORD, so its samples would move with the strobe changes of this test");
    watchdog_limit = 800000;
    power_up();
    probe_registers();
    core_reset(30);
    plan_from_vectors(4);

    // symbol 3 gets two resource blocks from block 272, past the end of the grid, and takes no QAM input
    invalid = 3;
    descriptor = desc_table[int'(ctrl_value[2]) * 32 + invalid];
    invalid_segment = -1;
    data_before = 0;
    for (int symbol = 0; symbol < invalid; symbol++)
      data_before += data_symbol(symbol);
    if (data_symbol(invalid))
      invalid_segment = data_before;
    out = 0;
    for (int segment = 0; segment < qam_segments; segment++)
      if (segment != invalid_segment)
        for (int beat = 0; beat < segment_length[segment]; beat++) begin
          qam_stream[out] = qam_vector[segment_start[segment] + beat][32:0];
          out++;
        end
    qam_total = out;
    stream_is_case = 1'b0;
    plan_source[invalid] = -1;
    plan_length[invalid] = 4096 + (descriptor[2] ? 352 : 288);
    descriptor = {descriptor[31:21], 9'd2, 9'd272, descriptor[2], 2'd1};
    desc_table[int'(ctrl_value[2]) * 32 + invalid] = descriptor;

    // strobe 0 with nothing ready, strobe 1 late, strobe 2 early
    plan_source[0] = -1;
    plan_length[0] = 4384;
    plan_shift[1] = 95;
    plan_shift[2] = -(TICK * 50 + 4);
    plan_cut_min[1] = plan_length[1] - 51;

    // loaded twiddles in both macros: every 97th entry and the last one loaded
    configure();
    for (int entry = 0; entry < 1024; entry += 97)
      if (twiddle_loaded(entry))
        csr_expect(ADDR_TWIDDLE + 16'(entry), 32'hFFFF_FFFF, twiddle_of(entry), "twiddle after loading");
    if (last_twiddle() < 512)
      fail($sformatf("case %s: csr.hex loads no twiddle entry in the second macro", case_name));
    csr_expect(ADDR_TWIDDLE + 16'(last_twiddle()), 32'hFFFF_FFFF, twiddle_of(last_twiddle()), "last twiddle after loading");
    csr_write(ADDR_DESC + 16'(int'(ctrl_value[2]) * 32 + invalid), descriptor);

    // symbol 4, prepared in period 3 and never sent: a sounding sequence of odd length, 13 resource blocks
    // on every fourth subcarrier (M = 39, N_ZC = 37, R = 453438, q = 5, n_cs = 2) from configuration 0
    bank = int'(ctrl_value[2]);
    desc_table[32 * bank + 4] = {6'd0, 2'd1, 2'd2, 1'b0, 9'd13, 9'd100, 1'b0, 2'd2};
    csr_write(ADDR_DESC + 16'(32 * bank + 4), desc_table[32 * bank + 4]);
    csr_write(ADDR_DESC + 16'(32 * bank + 16), {11'd0, 12'd5, 4'd2, 5'd0});
    csr_write(ADDR_DESC + 16'(32 * bank + 17), {20'd453438, 12'd37});
    start_burst(300);

    wait (strobe_count >= 1);
    wait_edge(strobe_drive[0] + 2000);
    expect_status(flag(MISS_ERR), flag(ALLOC_ERR), "after a strobe with no symbol ready");
    clear_status(flag(MISS_ERR));

    wait (strobe_count >= 2);
    monitor_quiet_until = strobe_drive[1] + 20;
    wait_edge(strobe_drive[1] + 2000);
    expect_status(flag(STROBE_ERR), flag(ALLOC_ERR), "after a late strobe");
    clear_status(flag(STROBE_ERR));

    // twiddle accesses while the engine runs the IFFT of symbol 2
    wait_edge(strobe_drive[1] + 6000);
    csr_read(ADDR_TWIDDLE + 16'd5, data);
    if (data != 0)
      fail($sformatf("twiddle read during the IFFT returned 0x%08h, expected 0", data));
    expect_status(flag(TW_ERR), flag(ALLOC_ERR), "after a twiddle read during the IFFT");
    clear_status(flag(TW_ERR));
    expect_status(7'd0, flag(ALLOC_ERR), "after TW_ERR was cleared");
    csr_write(ADDR_TWIDDLE + 16'd5, 32'h7FFF_8000);
    expect_status(flag(TW_ERR), flag(ALLOC_ERR), "after a twiddle write during the IFFT");
    clear_status(flag(TW_ERR));

    // status and counters in flight
    csr_read(ADDR_STATUS, data);
    if (!data[BUSY])
      fail("STATUS.BUSY is 0 during the burst");
    csr_read(ADDR_CYC_LAST, data);
    if (data == 0)
      fail("CYC_LAST is 0 after a full symbol period");
    csr_write(ADDR_CYC_MAX, 32'd0);
    csr_read(ADDR_CYC_MAX, data);
    if (data != 0)
      fail($sformatf("CYC_MAX reads %0d right after the write that clears it", data));
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_SYM_COUNT, 32'hFFFF);
    csr_write(ADDR_TA_APPLIED, 32'h3F);
    csr_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    csr_expect(ADDR_TA_APPLIED, 32'hFFFF_FFFF, 32'd0, "TA_APPLIED after a write");
    csr_expect(ADDR_SYM_INDEX, 32'h1F, {27'd0, 1'(bank_of(1)), 4'd1}, "SYM_INDEX in symbol 1");

    wait (strobe_count >= 3);
    monitor_quiet_until = strobe_drive[2] + 20;
    wait_edge(strobe_drive[2] + 2000);
    expect_status(flag(STROBE_ERR), flag(ALLOC_ERR), "after an early strobe");
    clear_status(flag(STROBE_ERR));

    // back-pressure in symbol 2: one cycle on a sample, one between samples, 20 cycles in mid-symbol,
    // and 32 cycles from the first offer of a sample, the longest stall without loss
    stall_from = next_offer(cycle + 2);
    stall_cycles = 1;
    wait_edge(stall_from + 100);
    stall_from = next_offer(cycle + 2) + 4;
    stall_cycles = 1;
    wait_edge(stall_from + 100);
    stall_from = next_offer(cycle + 2) + 3;
    stall_cycles = 20;
    wait_edge(stall_from + 300);
    stall_from = next_offer(cycle + 2);
    stall_cycles = 32;
    wait_edge(stall_from + 300);
    expect_status(7'd0, flag(ALLOC_ERR), "after dfe_ready was 0 for 20 and for 32 cycles");

    // 33 cycles from the first offer of a sample: the fifth sample that waits finds the skid buffer
    // full and is the only one dropped
    monitor_drop_allowed = 1'b1;
    stall_from = next_offer(cycle + 2);
    stall_cycles = 33;
    drops_before = monitor_drops;
    drop_due = monitor_position + int'((stall_from - monitor_last_take) / TICK) - 1 + 4;
    wait_edge(stall_from + 300);
    if (monitor_drops - drops_before != 1 || monitor_drop_first != drop_due)
      fail($sformatf("a 33-cycle stall dropped %0d samples from sample %0d of symbol 2, expected sample %0d alone",
                     monitor_drops - drops_before, monitor_drop_first, drop_due));
    expect_status(flag(DFE_ERR), flag(ALLOC_ERR), "after dfe_ready was 0 for 33 cycles");
    clear_status(flag(DFE_ERR));
    drops_before = monitor_drops;
    stall_from = cycle + 5;
    stall_cycles = 200;
    wait_edge(stall_from + 600);
    monitor_drop_allowed = 1'b0;
    if (monitor_drops - drops_before < 1 || monitor_drops - drops_before > 200 / TICK + 1)
      fail($sformatf("%0d samples dropped by a 200-cycle stall", monitor_drops - drops_before));
    expect_status(flag(DFE_ERR), flag(ALLOC_ERR), "after dfe_ready was 0 for 200 cycles");
    clear_status(flag(DFE_ERR));

    // 32 cycles that end 8 cycles before strobe 3 leave its first sample at 3 cycles
    stall_from = next_strobe_seen(2) - 8 - 32;
    stall_cycles = 32;

    // late in period 3 the preparation of symbol 4 is over and the twiddle store is free
    wait (strobe_count >= 4);
    wait_edge(strobe_drive[3] + 100);
    if (monitor_symbol < 3 || monitor_first_edge[3] - strobe_seen[3] != 3)
      fail($sformatf("symbol 3 after a stall that ended 8 cycles before its strobe: first sample %0d cycles after the strobe",
                     monitor_first_edge[3] - strobe_seen[3]));
    expect_status(7'd0, flag(ALLOC_ERR), "after a stall that ended 8 cycles before a strobe");
    wait_edge(strobe_drive[3] + 30000);
    csr_expect(ADDR_TWIDDLE + 16'd5, 32'hFFFF_FFFF, twiddle_of(5), "twiddle 5 read after the preparation of symbol 4");
    expect_status(7'd0, flag(ALLOC_ERR), "after a twiddle read with the store free");

    wait_plan();
    expect_status(flag(ALLOC_ERR), 7'd0, "after the invalid symbol");
    csr_write(ADDR_STATUS, {25'd0, flag(LEN_ERR)});
    csr_write(ADDR_STATUS, 32'd0);
    expect_status(flag(ALLOC_ERR), 7'd0, "after writes that clear other flags");
    clear_status(flag(ALLOC_ERR));
    expect_status(7'd0, 7'd0, "after ALLOC_ERR was cleared");
    stop_burst();

    // the dropped twiddle write left the loaded value
    csr_expect(ADDR_TWIDDLE + 16'd5, 32'hFFFF_FFFF, twiddle_of(5), "twiddle 5 after the dropped write");
    expect_status(7'd0, 7'd0, "at the end");
    summary($sformatf(" registers=%0d cut=%0d", probed, monitor_symbol_samples[1]));
  endtask

  task automatic run_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    bit aborted;
    load_case("small");
    watchdog_limit = 900000;
    power_up();
    plan_from_vectors(sym_lines);
    stream_from_vectors();
    lead_cycles = lead_steady;
    configure();
    qam_step = 1;
    qam_period = 600;
    first_input_segment = 0;
    first_input_margin = lead_steady + lead_extra;
    start_burst(-1);
    first_input_segment = -1;

    // core reset in symbol 0 with a register write in flight and QAM beats offered at full rate
    wait (monitor_symbol >= 0);
    wait_cycles(200 * TICK);
    qam_period = 1;
    host_start(1'b1, ADDR_FREQ_WORD, 32'h1357_2468);
    wait (csr_req);
    @(posedge reg_clk);
    #0.217;
    if (!qam_valid)
      fail("no QAM beat offered when the core reset falls");
    core_rst_n = 1'b0;
    monitor_restart(2);
    strobe_on = 1'b0;
    repeat (4) @(posedge core_clk);
    qam_restart();
    monitor_mode = 0;
    qam_idle_required = 1'b1;
    wait_cycles(40);
    #0.31;
    core_rst_n = 1'b1;
    host_finish(data, aborted);
    if (aborted)
      fail("the write in flight across the core reset was aborted");
    csr_expect(ADDR_FREQ_WORD, 32'hFFFF_FFFF, 32'h1357_2468, "write in flight across a core reset");

    // second core reset, then a register read and a QAM beat in the first cycle after it
    wait_cycles(100);
    #0.13;
    core_rst_n = 1'b0;
    wait_cycles(20);
    #0.29;
    core_rst_n = 1'b1;
    host_start(1'b0, ADDR_ID, 32'd0);
    host_finish(data, aborted);
    if (aborted || data != ID_VALUE)
      fail($sformatf("ID read right after a core reset returned 0x%08h", data));
    csr_expect(ADDR_FREQ_WORD, 32'hFFFF_FFFF, 32'd0, "FREQ_WORD after a core reset");
    csr_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a core reset");
    csr_expect(ADDR_REF_AMPL, 32'hFFFF_FFFF, REF_AMPL_RESET, "REF_AMPL after a core reset");
    csr_expect(ADDR_TA_RATE, 32'hFFFF_FFFF, 32'd1, "TA_RATE after a core reset");
    csr_expect(ADDR_DESC, 32'hFFFF_FFFF, 32'd0, "DESC[0][0] after a core reset");
    csr_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a core reset");
    if (qam_taken != 0)
      fail($sformatf("%0d QAM beats taken with RUN clear after the core reset", qam_taken));

    // bursts ended by clearing RUN before the first strobe and in the middle of symbol 0; nothing
    // may be sent after the clear
    plan_from_vectors(2);
    configure();
    abandon_burst(700, 8'h50, 7'h3F);
    abandon_burst(5000, 8'hB0, 7'h40);
    abandon_burst(12000, 8'hC5, 7'h45);
    csr_write(ADDR_TA_TARGET, case_register(ADDR_TA_TARGET));
    start_burst(-1);
    wait (monitor_symbol >= 0);
    wait_cycles(150 * TICK);
    stop_burst();
    if (monitor_symbol != 0 || monitor_position <= 150 || monitor_position >= plan_length[0])
      fail($sformatf("RUN cleared 150 samples into symbol 0 left symbol %0d with %0d samples", monitor_symbol, monitor_position));

    // symbols 0 and 1 of the case again with random gaps in the QAM stream, and the twiddles that
    // the store kept
    qam_random = 1'b1;
    start_burst(-1);

    // register reset in symbol 1 with a write in flight, then a read in the first cycle after it
    wait (monitor_symbol >= 1);
    wait_cycles(300 * TICK);
    csr_read(ADDR_DESC + 16'd45, old_value);
    host_start(1'b1, ADDR_DESC + 16'd45, 32'h0012_3456);
    wait (csr_req);
    @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    host_finish(data, aborted);
    if (!aborted)
      fail("the bench host did not see the register reset");
    host_start(1'b0, ADDR_ID, 32'd0);
    host_finish(data, aborted);
    if (aborted || data != ID_VALUE)
      fail($sformatf("ID read right after a register reset returned 0x%08h", data));
    csr_read(ADDR_DESC + 16'd45, data);
    if (data != old_value && data != 32'h0012_3456)
      fail($sformatf("write in flight across a register reset left 0x%08h, expected 0x%08h or 0x00123456", data, old_value));

    // register reset while idle, then a write in the first cycle after it
    repeat (20) @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1'b1;
    csr_write(ADDR_DESC + 16'd44, 32'h0004_5678);
    csr_expect(ADDR_DESC + 16'd44, 32'hFFFF_FFFF, 32'h0004_5678, "write right after a register reset");

    wait_plan();
    expect_status(case_flags, 7'd0, "after the last symbol");
    stop_burst();

    // scan mode takes the core reset straight from the pin and opens every clock gate
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    csr_write(ADDR_FREQ_WORD, 32'h2468_ACE0);
    csr_write(ADDR_SHORT_SEQ + 16'(SHORT_SEQ_WORDS - 1), 32'h0000_C3A5);
    csr_expect(ADDR_FREQ_WORD, 32'hFFFF_FFFF, 32'h2468_ACE0, "FREQ_WORD with test_mode 1");
    csr_expect(ADDR_SHORT_SEQ + 16'(SHORT_SEQ_WORDS - 1), 32'hFFFF_FFFF, 32'h0000_C3A5, "last SHORT_SEQ word with test_mode 1");
    core_reset(4);
    csr_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a core reset with test_mode 1");
    csr_expect(ADDR_FREQ_WORD, 32'hFFFF_FFFF, 32'd0, "FREQ_WORD after a core reset with test_mode 1");
    csr_expect(ADDR_SHORT_SEQ + 16'(SHORT_SEQ_WORDS - 1), 32'hFFFF_FFFF, 32'd0, "last SHORT_SEQ word after a core reset with test_mode 1");
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;
    csr_write(ADDR_FREQ_WORD, 32'h0000_0001);
    csr_expect(ADDR_FREQ_WORD, 32'hFFFF_FFFF, 32'h0000_0001, "FREQ_WORD after test_mode returned to 0");
    summary(" resets=core,core,reg,reg,scan_core stops=4");
  endtask

  initial begin
    int value;
    #0.001;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("ultx_tb: test %s, core_clk %0.3f ns, reg_clk 5.000 ns", test_name, core_period_ns);
    foreach (twiddle_known[entry])
      twiddle_known[entry] = 1'b0;
    void'($value$plusargs("lead_extra=%d", lead_extra));
    case (test_name)
      "workload": run_case("workload", 1'b0);
      "qam_length": begin
        early_last_held = 1'b1;
        run_case("qam_length", 1'b1);
      end
      "sizes": run_case("sizes", 1'b1);
      "dmrs_short": begin
        root_raise = 1'b1;
        run_case("dmrs_short", 1'b1);
      end
      "rotator": begin
        root_raise = 1'b1;
        ta_midway = 1'b1;
        run_case("rotator", 1'b0);
      end
      "ta": begin
        late_end_address = ADDR_TA_TARGET;
        run_case("ta", 1'b0);
      end
      "ta_low": run_case("ta_low", 1'b1);
      "slots": begin
        late_end_address = ADDR_CTRL;
        run_case("slots", 1'b0);
      end
      "throttle": run_throttle();
      "errors": run_errors();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
