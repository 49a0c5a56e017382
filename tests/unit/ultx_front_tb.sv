`timescale 1ns/1ps

module ultx_front_tb;
  import ultx_pkg::*;

  localparam int BEAT_LIMIT = 300000;
  localparam int WAIT_LIMIT = 400000;

  logic clk = 1'b0;
  always #0.452 clk = ~clk;

  logic rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic cfg_run = 1'b1;

  string folder;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // input stage
  logic              qam_valid = 1'b0;
  logic              qam_last = 1'b0;
  logic [15:0]       qam_i = '0;
  logic [15:0]       qam_q = '0;
  logic              qam_ready;
  logic              in_start = 1'b0;
  size_t             in_size = '0;
  logic [11:0]       in_points = '0;
  logic              in_dit = 1'b0;
  logic              in_follow = 1'b0;
  logic              in_busy;
  logic              in_done;
  logic              in_len_err;
  logic [11:0]       map_read_count;
  logic              in_sp_req;
  logic              in_sp_we;
  logic [1:0]        in_sp_bank;
  logic [7:0]        in_sp_addr;
  logic [127:0]      in_sp_wdata;
  logic              in_sp_grant;
  logic [3:0][127:0] sp_rdata;

  // mapper
  logic              map_start = 1'b0;
  logic [31:0]       map_desc = '0;
  logic [63:0]       map_ref = '0;
  size_t             map_size = '0;
  logic              map_source_dit = 1'b0;
  logic              map_set = 1'b0;
  logic              map_busy;
  logic              map_done;
  logic              map_alloc_err;
  logic              map_sp_req;
  logic [1:0]        map_sp_bank;
  logic [7:0]        map_sp_addr;
  logic              map_if_req;
  logic              map_if_set;
  logic [1:0]        map_if_bank;
  logic [7:0]        map_if_addr;
  logic [127:0]      map_if_wdata;

  // sequence generator
  logic              zc_start;
  logic [11:0]       zc_length;
  logic [1:0]        zc_form;
  logic [1:0]        zc_comb;
  logic [11:0]       zc_q;
  logic [11:0]       zc_nzc;
  logic [19:0]       zc_recip;
  logic [4:0]        zc_u;
  logic [3:0]        zc_ncs;
  logic              zc_valid;
  logic              zc_ready;
  logic [31:0]       zc_sample;
  logic [15:0]       ref_ampl = 16'h2D41;
  logic              zc_busy;
  logic              zc_tw_req;
  logic [9:0]        zc_tw_index;
  logic [31:0]       tw_data;
  logic              tab_we = 1'b0;
  logic              tab_re = 1'b0;
  logic [6:0]        tab_addr = '0;
  logic [31:0]       tab_wdata = '1;
  logic [31:0]       tab_rdata;

  ultx_qam_in u_qam_in (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .cfg_run(cfg_run),
    .qam_valid(qam_valid),
    .qam_last(qam_last),
    .qam_i(qam_i),
    .qam_q(qam_q),
    .qam_ready(qam_ready),
    .in_start(in_start),
    .in_size(in_size),
    .in_points(in_points),
    .in_dit(in_dit),
    .in_follow(in_follow),
    .in_busy(in_busy),
    .in_done(in_done),
    .in_len_err(in_len_err),
    .map_read_count(map_read_count),
    .in_sp_req(in_sp_req),
    .in_sp_we(in_sp_we),
    .in_sp_bank(in_sp_bank),
    .in_sp_addr(in_sp_addr),
    .in_sp_wdata(in_sp_wdata),
    .in_sp_grant(in_sp_grant),
    .sp_rdata(sp_rdata)
  );

  ultx_remap u_remap (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_run(cfg_run),
    .map_start(map_start),
    .map_desc(map_desc),
    .map_ref(map_ref),
    .map_size(map_size),
    .map_source_dit(map_source_dit),
    .map_set(map_set),
    .map_busy(map_busy),
    .map_done(map_done),
    .map_alloc_err(map_alloc_err),
    .map_read_count(map_read_count),
    .map_sp_req(map_sp_req),
    .map_sp_bank(map_sp_bank),
    .map_sp_addr(map_sp_addr),
    .sp_rdata(sp_rdata),
    .map_if_req(map_if_req),
    .map_if_set(map_if_set),
    .map_if_bank(map_if_bank),
    .map_if_addr(map_if_addr),
    .map_if_wdata(map_if_wdata),
    .zc_start(zc_start),
    .zc_length(zc_length),
    .zc_form(zc_form),
    .zc_comb(zc_comb),
    .zc_q(zc_q),
    .zc_nzc(zc_nzc),
    .zc_recip(zc_recip),
    .zc_u(zc_u),
    .zc_ncs(zc_ncs),
    .zc_valid(zc_valid),
    .zc_ready(zc_ready),
    .zc_sample(zc_sample)
  );

  ultx_zc u_zc (
    .clk(clk),
    .table_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cfg_run(cfg_run),
    .zc_start(zc_start),
    .zc_length(zc_length),
    .zc_form(zc_form),
    .zc_comb(zc_comb),
    .zc_q(zc_q),
    .zc_nzc(zc_nzc),
    .zc_recip(zc_recip),
    .zc_u(zc_u),
    .zc_ncs(zc_ncs),
    .ref_ampl(ref_ampl),
    .zc_busy(zc_busy),
    .zc_valid(zc_valid),
    .zc_ready(zc_ready),
    .zc_sample(zc_sample),
    .zc_tw_req(zc_tw_req),
    .zc_tw_index(zc_tw_index),
    .tw_data(tw_data),
    .tab_we(tab_we),
    .tab_re(tab_re),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_rdata(tab_rdata)
  );

  // spreading buffer: the mapper wins its bank, and rd_out is unknown unless the bank was read
  logic [127:0] spread_memory [4][256];

  assign in_sp_grant = in_sp_req && !(map_sp_req && map_sp_bank == in_sp_bank);

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      sp_rdata[b] <= 'x;
      if (map_sp_req && map_sp_bank == 2'(b)) begin
        sp_rdata[b] <= spread_memory[b][map_sp_addr];
      end else if (in_sp_req && in_sp_bank == 2'(b)) begin
        if (in_sp_we) begin
          spread_memory[b][in_sp_addr] <= in_sp_wdata;
        end else begin
          sp_rdata[b] <= spread_memory[b][in_sp_addr];
        end
      end
    end
  end

  // IFFT sets: every word of a set is written exactly once per mapping
  logic [127:0] ifft_memory [2][1024];
  int written [2][1024];

  always @(posedge clk) begin
    if (map_if_req) begin
      if ($isunknown(map_if_set) || $isunknown(map_if_bank) || $isunknown(map_if_addr) || $isunknown(map_if_wdata)) begin
        $display("FAIL %0d unknown IFFT write", cycle);
        errors++;
      end else begin
        if (written[map_if_set][{map_if_bank, map_if_addr}] != 0) begin
          $display("FAIL %0d IFFT word %0d of set %0d written twice", cycle, {map_if_bank, map_if_addr}, map_if_set);
          errors++;
        end
        written[map_if_set][{map_if_bank, map_if_addr}]++;
        ifft_memory[map_if_set][{map_if_bank, map_if_addr}] <= map_if_wdata;
      end
    end
  end

  // twiddle store
  logic [63:0] twiddle_memory [512];

  always @(posedge clk) begin
    tw_data <= 'x;
    if (zc_tw_req) begin
      tw_data <= twiddle_memory[{zc_tw_index[9], zc_tw_index[8:1]}][32 * zc_tw_index[0] +: 32];
    end
  end

  // QAM source, beats {gap, last, q, i}
  logic [40:0] beat_list [BEAT_LIMIT];
  int beat_next = 0;
  int beat_count = 0;
  int gap_left = 0;
  logic source_on = 1'b0;

  always @(posedge clk) begin
    if (qam_valid && qam_ready) begin
      beat_next <= beat_next + 1;
      gap_left <= int'(beat_list[beat_next + 1][40:33]);
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
    end
  end

  always @(negedge clk) begin
    qam_valid <= source_on && beat_next < beat_count && gap_left == 0;
    qam_last <= beat_list[beat_next][32];
    qam_q <= beat_list[beat_next][31:16];
    qam_i <= beat_list[beat_next][15:0];
  end

  // register reads of the short table at random moments
  logic [31:0] table_list [113];
  logic reader_on = 1'b0;
  logic reader_check = 1'b0;
  logic [6:0] reader_address;
  int reader_reads = 0;

  function automatic logic [31:0] table_value(input int word);
    if (word == 112) begin
      return {16'd0, table_list[112][15:0]};
    end
    return word > 112 ? 32'd0 : table_list[word];
  endfunction

  always @(negedge clk) begin
    if (reader_check) begin
      if (tab_rdata !== table_value(int'(reader_address))) begin
        $display("FAIL %0d table word %0d reads %h", cycle, reader_address, tab_rdata);
        errors++;
      end
      reader_check = 1'b0;
    end
    if (reader_on) begin
      tab_re = 1'b0;
      if ($urandom_range(2) == 0) begin
        reader_address = 7'($urandom_range(112));
        tab_addr = reader_address;
        tab_re = 1'b1;
        reader_check = 1'b1;
        reader_reads++;
      end
    end
  end

  // pulse counts
  int in_done_count = 0;
  int map_done_count = 0;
  int len_err_count = 0;
  int alloc_err_count = 0;
  longint map_begin;
  longint map_longest = 0;

  always @(posedge clk) begin
    in_done_count <= in_done_count + int'(in_done);
    map_done_count <= map_done_count + int'(map_done);
    len_err_count <= len_err_count + int'(in_len_err);
    alloc_err_count <= alloc_err_count + int'(map_alloc_err);
  end

  task automatic wait_for(input bit mapper, input int target);
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while ((mapper ? map_done_count : in_done_count) < target && cycle < limit) begin
      @(posedge clk);
    end
    if ((mapper ? map_done_count : in_done_count) < target) begin
      $display("FAIL %0d no %s", cycle, mapper ? "map_done" : "in_done");
      $display("FAIL");
      $finish;
    end
  endtask

  logic [127:0] expected [1024];

  task automatic check_spread(input int number);
    int bad;
    bad = 0;
    $readmemh($sformatf("%s/spread_%0d.hex", folder, number), expected);
    for (int w = 0; w < 1024; w++) begin
      if (spread_memory[w / 256][w % 256] !== expected[w]) begin
        if (bad < 4) begin
          $display("FAIL spreading image %0d word %0d: %h, expected %h", number, w, spread_memory[w / 256][w % 256],
                   expected[w]);
        end
        bad++;
      end
    end
    errors += int'(bad != 0);
  endtask

  task automatic check_ifft(input int set_index, input int number);
    int bad;
    int missing;
    bad = 0;
    missing = 0;
    $readmemh($sformatf("%s/ifft_%0d.hex", folder, number), expected);
    for (int w = 0; w < 1024; w++) begin
      missing += int'(written[set_index][w] != 1);
      if (ifft_memory[set_index][w] !== expected[w]) begin
        if (bad < 4) begin
          $display("FAIL IFFT image %0d set %0d word %0d: %h, expected %h", number, set_index, w,
                   ifft_memory[set_index][w], expected[w]);
        end
        bad++;
      end
    end
    if (missing != 0) begin
      $display("FAIL IFFT image %0d: %0d words not written exactly once", number, missing);
    end
    errors += int'(bad != 0 || missing != 0);
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("FAIL %0d %s pulses, expected %0d", seen, what, wanted);
      errors++;
    end
  endtask

  // command script
  initial begin
    int file;
    int status;
    string line;
    string command;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int map_target;
    int in_target;
    bit finished;

    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/unit/front";
    end
    $readmemh({folder, "/beats.hex"}, beat_list);
    $readmemh({folder, "/twiddle.hex"}, twiddle_memory);
    $readmemh({folder, "/table.hex"}, table_list);
    file = $fopen({folder, "/beat_count.txt"}, "r");
    status = $fscanf(file, "%d", beat_count);
    $fclose(file);
    gap_left = int'(beat_list[0][40:33]);

    repeat (4) @(posedge clk);
    if (qam_ready !== 1'b0) begin
      $display("FAIL qam_ready is %b in reset", qam_ready);
      errors++;
    end
    @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if ($isunknown(qam_ready) || $isunknown(in_busy) || $isunknown(in_done) || $isunknown(in_len_err)
        || $isunknown(map_busy) || $isunknown(map_done) || $isunknown(map_alloc_err) || $isunknown(map_sp_req)
        || $isunknown(map_if_req) || $isunknown(zc_start) || $isunknown(zc_valid) || $isunknown(zc_busy)
        || $isunknown(zc_tw_req) || $isunknown(in_sp_req) || $isunknown(map_read_count)) begin
      $display("FAIL control output unknown after reset");
      errors++;
    end
    for (int w = 0; w < 114; w++) begin
      @(negedge clk);
      tab_re = 1'b1;
      tab_addr = 7'(w);
      @(negedge clk);
      tab_re = 1'b0;
      if (tab_rdata !== 32'd0) begin
        $display("FAIL table word %0d reads %h after reset", w, tab_rdata);
        errors++;
      end
    end
    source_on = 1'b1;
    map_target = 0;
    in_target = 0;
    finished = 0;

    file = $fopen({folder, "/commands.txt"}, "r");
    while (!finished && $fgets(line, file) != 0) begin
      status = $sscanf(line, "%s %d %d %d", command, a, b, c);
      @(negedge clk);
      if (command == "TAB") begin
        for (int w = 0; w < 113; w++) begin
          tab_we = 1'b1;
          tab_addr = 7'(w);
          tab_wdata = table_list[w];
          @(negedge clk);
        end
        tab_we = 1'b0;
        for (int w = 0; w < 114; w++) begin
          tab_re = 1'b1;
          tab_addr = 7'(w);
          @(negedge clk);
          tab_re = 1'b0;
          if (tab_rdata !== table_value(w)) begin
            $display("FAIL table word %0d reads %h", w, tab_rdata);
            errors++;
          end
        end
      end else if (command == "AMPL") begin
        ref_ampl = 16'(a);
      end else if (command == "INITSP") begin
        $readmemh($sformatf("%s/spread_init_%0d.hex", folder, a), expected);
        for (int w = 0; w < 1024; w++) begin
          spread_memory[w / 256][w % 256] = expected[w];
        end
      end else if (command == "IN") begin
        in_start = 1'b1;
        in_size = size_of_rb(9'(a));
        in_points = 12'(12 * a);
        in_dit = b[0];
        in_follow = c[0];
        in_target++;
        @(negedge clk);
        in_start = 1'b0;
      end else if (command == "MAP") begin
        status = $sscanf(line, "%s %h %h %h %d %d %d", command, a, b, c, d, e, f);
        map_start = 1'b1;
        map_desc = a;
        map_ref = {b[31:0], c[31:0]};
        map_set = d[0];
        map_source_dit = e[0];
        map_size = size_of_rb(9'(f));
        map_begin = cycle;
        map_target++;
        for (int w = 0; w < 1024; w++) begin
          written[d[0]][w] = 0;
        end
        @(negedge clk);
        map_start = 1'b0;
      end else if (command == "WAITIN") begin
        wait_for(1'b0, in_target);
      end else if (command == "WAITMAP") begin
        wait_for(1'b1, map_target);
        if (cycle - map_begin > map_longest) begin
          map_longest = cycle - map_begin;
        end
      end else if (command == "CHKSP") begin
        check_spread(a);
      end else if (command == "CHKIF") begin
        check_ifft(a, b);
      end else if (command == "LENERR") begin
        expect_count("LEN_ERR", len_err_count, a);
      end else if (command == "ALLOCERR") begin
        expect_count("ALLOC_ERR", alloc_err_count, a);
      end else if (command == "READER") begin
        reader_on = a[0];
        @(negedge clk);
        tab_re = 1'b0;
      end else if (command == "IDLE") begin
        repeat (a) @(negedge clk);
      end else if (command == "ABORT") begin
        cfg_run = 1'b0;
        source_on = 1'b0;
        repeat (2) @(negedge clk);
        if (qam_ready !== 1'b0 || map_busy !== 1'b0 || in_busy !== 1'b0 || zc_busy !== 1'b0) begin
          $display("FAIL with RUN cleared: qam_ready %b map_busy %b in_busy %b zc_busy %b", qam_ready, map_busy,
                   in_busy, zc_busy);
          errors++;
        end
        beat_next = a;
        gap_left = 0;
        map_target = map_done_count;
        in_target = in_done_count;
        repeat (3) @(negedge clk);
        cfg_run = 1'b1;
        source_on = 1'b1;
      end else if (command == "END") begin
        repeat (20) @(negedge clk);
        if (beat_next != beat_count) begin
          $display("FAIL %0d of %0d beats taken", beat_next, beat_count);
          errors++;
        end
        if (reader_reads == 0) begin
          $display("FAIL no table reads during generation");
          errors++;
        end
        $display("longest mapping %0d cycles, %0d table reads", map_longest, reader_reads);
        finished = 1;
      end else begin
        $display("FAIL unknown command %s", command);
        errors++;
      end
    end
    if (!finished) begin
      $display("FAIL command script ends without END");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // port rules; Icarus misjudges $isunknown of a concatenation, so every signal is tested alone
  always @(posedge clk) begin
    if (rst_n) begin
      if (zc_tw_req && !zc_busy) begin
        $display("FAIL %0d twiddle read outside zc_busy", cycle);
        errors++;
      end
      if (zc_valid && $isunknown(zc_sample)) begin
        $display("FAIL %0d zc_sample unknown", cycle);
        errors++;
      end
      if (map_sp_req && ($isunknown(map_sp_bank) || $isunknown(map_sp_addr))) begin
        $display("FAIL %0d unknown spreading-buffer read", cycle);
        errors++;
      end
      if (in_sp_req && ($isunknown(in_sp_we) || $isunknown(in_sp_bank) || $isunknown(in_sp_addr))) begin
        $display("FAIL %0d unknown input access", cycle);
        errors++;
      end
      if (in_sp_req && in_sp_grant && in_sp_we && $isunknown(in_sp_wdata)) begin
        $display("FAIL %0d unknown input write data", cycle);
        errors++;
      end
    end
  end

endmodule
