module ultx #(
  parameter int TWIDDLE_MULTS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        qam_valid,
  input  logic        qam_last,
  input  logic [15:0] qam_i,
  input  logic [15:0] qam_q,
  output logic        qam_ready,

  output logic        dfe_valid,
  output logic        dfe_first,
  output logic [15:0] dfe_i,
  output logic [15:0] dfe_q,
  input  logic        dfe_ready,

  input  logic        sym_strobe,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  input  logic        test_mode,
  // the flow connects the scan chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  import ultx_pkg::*;

  assign scan_out = '0;

  // resets
  logic rst_n;
  logic port_rst_n;
  logic reg_side_rst_n;
  logic reg_port_rst_n;

  ultx_reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n)
  );

  ultx_reset_sync u_reg_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .port_rst_n(reg_port_rst_n),
    .rst_n(reg_side_rst_n)
  );

  // short-sequence table port
  logic        tab_we;
  logic        tab_re;
  logic [6:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic [31:0] tab_rdata;

  // clock gates
  // Every enable is held on through reset and for two cycles after it, so
  // the gated units see their synchronous reset and the ICG latch has
  // captured the units' own enables before the force drops.
  logic [1:0] gate_hold;
  logic gate_force;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gate_hold <= 2'b11;
    end else begin
      gate_hold <= {gate_hold[0], 1'b0};
    end
  end

  assign gate_force = !port_rst_n || !rst_n || gate_hold[1];

  logic engine_clock_enable;
  logic remap_clock_enable;
  logic zc_clock_enable;
  logic in_clock_enable;
  logic out_clock_enable;
  logic engine_clk;
  logic remap_clk;
  logic zc_clk;
  logic in_clk;
  logic out_clk;

  ultx_clock_gate u_engine_gate (
    .clk(core_clk),
    .enable(engine_clock_enable || gate_force),
    .test_enable(test_mode),
    .gated_clk(engine_clk)
  );

  ultx_clock_gate u_remap_gate (
    .clk(core_clk),
    .enable(remap_clock_enable || gate_force),
    .test_enable(test_mode),
    .gated_clk(remap_clk)
  );

  // register accesses reach the short-sequence table while the generator idles
  ultx_clock_gate u_zc_gate (
    .clk(core_clk),
    .enable(zc_clock_enable || tab_we || tab_re || gate_force),
    .test_enable(test_mode),
    .gated_clk(zc_clk)
  );

  ultx_clock_gate u_in_gate (
    .clk(core_clk),
    .enable(in_clock_enable || gate_force),
    .test_enable(test_mode),
    .gated_clk(in_clk)
  );

  ultx_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_clock_enable || gate_force),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  // register access, core side
  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  // configuration and status
  logic        cfg_run;
  logic        cfg_half_sc;
  logic        cfg_bank;
  logic [31:0] cfg_freq_word;
  logic [7:0]  cfg_ta_target;
  logic [3:0]  cfg_ta_rate;
  logic [15:0] cfg_ref_ampl;
  logic        desc_bank;
  logic [3:0]  desc_index;
  logic [31:0] desc_word;
  logic [63:0] ref_words;
  logic        cyc_update;
  logic [15:0] cyc_value;
  logic        busy;
  logic        alloc_err;
  logic [6:0]  ta_applied;
  logic [31:0] sym_count;
  logic [4:0]  sym_index;
  logic        miss_err;
  logic        strobe_err;
  logic        dfe_err;
  logic        ta_err;
  logic        tw_store_busy;
  logic        csr_tw_busy;

  // sequencer to input stage
  logic        in_start;
  size_t       in_size;
  logic [11:0] in_points;
  logic        in_dit;
  logic        in_follow;
  logic        in_busy;
  logic        in_done;
  logic        in_len_err;

  // sequencer to RE mapper
  logic        map_start;
  logic [31:0] map_desc;
  logic [63:0] map_ref;
  size_t       map_size;
  logic        map_source_dit;
  logic        map_set;
  logic        map_busy;
  logic        map_done;
  logic        map_alloc_err;
  logic [11:0] map_read_count;

  // sequencer to output stage
  logic        out_push;
  logic        out_push_set;
  logic [31:0] out_push_desc;
  logic [7:0]  out_push_seq;
  logic [3:0]  out_push_index;
  logic        out_push_bank;
  logic        out_release;
  logic        out_release_set;
  logic        out_strobe_taken;

  // RE mapper to sequence generator
  logic        zc_start;
  logic [11:0] zc_length;
  logic [1:0]  zc_form;
  logic [1:0]  zc_comb;
  logic [11:0] zc_q;
  logic [11:0] zc_nzc;
  logic [19:0] zc_recip;
  logic [4:0]  zc_u;
  logic [3:0]  zc_ncs;
  logic        zc_valid;
  logic        zc_ready;
  logic [31:0] zc_sample;
  logic        zc_busy;

  // sequencer to processing element
  logic [2:0]  pe_radix;
  logic        pe_lane_stage;
  logic        pe_dit;
  logic        pe_inverse;
  logic [1:0]  pe_source;
  logic        pe_capture;
  logic        pe_capture_extra;
  logic [1:0]  pe_rotation;
  logic        pe_gather;
  logic [1:0]  pe_lane;
  logic        pe_tw_valid;
  logic [1:0]  pe_tw_slot;
  logic [1:0]  pe_tw_kind;
  logic        pe_tw_swap;
  logic        pe_tw_cos_neg;
  logic        pe_tw_sin_neg;
  logic        pe_tw_load;
  logic [3:0]  pe_write_extra;

  // spreading buffer clients
  logic [3:0]        eng_sp_ce;
  logic [3:0]        eng_sp_we;
  logic [3:0][7:0]   eng_sp_addr;
  logic [3:0][127:0] eng_sp_wdata;
  logic              map_sp_req;
  logic [1:0]        map_sp_bank;
  logic [7:0]        map_sp_addr;
  logic              in_sp_req;
  logic              in_sp_we;
  logic [1:0]        in_sp_bank;
  logic [7:0]        in_sp_addr;
  logic [127:0]      in_sp_wdata;
  logic              in_sp_grant;
  logic [3:0][127:0] sp_rdata;

  // IFFT buffer clients
  logic              eng_if_set;
  logic [3:0]        eng_if_ce;
  logic [3:0]        eng_if_we;
  logic [3:0][7:0]   eng_if_addr;
  logic [3:0][127:0] eng_if_wdata;
  logic              map_if_req;
  logic              map_if_set;
  logic [1:0]        map_if_bank;
  logic [7:0]        map_if_addr;
  logic [127:0]      map_if_wdata;
  logic              out_if_req;
  logic              out_if_set;
  logic [1:0]        out_if_bank;
  logic [7:0]        out_if_addr;
  logic [7:0][127:0] if_rdata;

  // twiddle store clients
  logic        eng_tw_req;
  logic [9:0]  eng_tw_index;
  logic        zc_tw_req;
  logic [9:0]  zc_tw_index;
  logic        csr_tw_req;
  logic        csr_tw_we;
  logic        csr_tw_macro;
  logic [7:0]  csr_tw_addr;
  logic [63:0] csr_tw_wdata;
  logic [63:0] csr_tw_rdata;
  logic [31:0] tw_data;

  // engine
  ultx_seq u_seq (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_run(cfg_run),
    .cfg_bank(cfg_bank),
    .desc_bank(desc_bank),
    .desc_index(desc_index),
    .desc_word(desc_word),
    .ref_words(ref_words),
    .in_start(in_start),
    .in_size(in_size),
    .in_points(in_points),
    .in_dit(in_dit),
    .in_follow(in_follow),
    .in_busy(in_busy),
    .in_done(in_done),
    .in_len_err(in_len_err),
    .map_start(map_start),
    .map_desc(map_desc),
    .map_ref(map_ref),
    .map_size(map_size),
    .map_source_dit(map_source_dit),
    .map_set(map_set),
    .map_busy(map_busy),
    .map_done(map_done),
    .map_alloc_err(map_alloc_err),
    .out_push(out_push),
    .out_push_set(out_push_set),
    .out_push_desc(out_push_desc),
    .out_push_seq(out_push_seq),
    .out_push_index(out_push_index),
    .out_push_bank(out_push_bank),
    .out_release(out_release),
    .out_release_set(out_release_set),
    .out_strobe_taken(out_strobe_taken),
    .cyc_update(cyc_update),
    .cyc_value(cyc_value),
    .busy(busy),
    .alloc_err(alloc_err),
    .tw_store_busy(tw_store_busy),
    .csr_tw_busy(csr_tw_busy),
    .zc_busy(zc_busy),
    .engine_clock_enable(engine_clock_enable),
    .remap_clock_enable(remap_clock_enable),
    .zc_clock_enable(zc_clock_enable),
    .in_clock_enable(in_clock_enable),
    .eng_sp_ce(eng_sp_ce),
    .eng_sp_we(eng_sp_we),
    .eng_sp_addr(eng_sp_addr),
    .eng_if_set(eng_if_set),
    .eng_if_ce(eng_if_ce),
    .eng_if_we(eng_if_we),
    .eng_if_addr(eng_if_addr),
    .eng_tw_req(eng_tw_req),
    .eng_tw_index(eng_tw_index),
    .pe_radix(pe_radix),
    .pe_lane_stage(pe_lane_stage),
    .pe_dit(pe_dit),
    .pe_inverse(pe_inverse),
    .pe_source(pe_source),
    .pe_capture(pe_capture),
    .pe_capture_extra(pe_capture_extra),
    .pe_rotation(pe_rotation),
    .pe_gather(pe_gather),
    .pe_lane(pe_lane),
    .pe_tw_valid(pe_tw_valid),
    .pe_tw_slot(pe_tw_slot),
    .pe_tw_kind(pe_tw_kind),
    .pe_tw_swap(pe_tw_swap),
    .pe_tw_cos_neg(pe_tw_cos_neg),
    .pe_tw_sin_neg(pe_tw_sin_neg),
    .pe_tw_load(pe_tw_load),
    .pe_write_extra(pe_write_extra)
  );

  ultx_pe #(
    .TWIDDLE_MULTS(TWIDDLE_MULTS)
  ) u_pe (
    .clk(engine_clk),
    .rst_n(rst_n),
    .pe_radix(pe_radix),
    .pe_lane_stage(pe_lane_stage),
    .pe_dit(pe_dit),
    .pe_inverse(pe_inverse),
    .pe_source(pe_source),
    .pe_capture(pe_capture),
    .pe_capture_extra(pe_capture_extra),
    .pe_rotation(pe_rotation),
    .pe_gather(pe_gather),
    .pe_lane(pe_lane),
    .pe_tw_valid(pe_tw_valid),
    .pe_tw_slot(pe_tw_slot),
    .pe_tw_kind(pe_tw_kind),
    .pe_tw_swap(pe_tw_swap),
    .pe_tw_cos_neg(pe_tw_cos_neg),
    .pe_tw_sin_neg(pe_tw_sin_neg),
    .pe_tw_load(pe_tw_load),
    .pe_write_extra(pe_write_extra),
    .sp_rdata(sp_rdata),
    .if_rdata(if_rdata),
    .tw_data(tw_data),
    .eng_sp_wdata(eng_sp_wdata),
    .eng_if_wdata(eng_if_wdata)
  );

  // input stage
  ultx_qam_in u_qam_in (
    .clk(in_clk),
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

  // RE mapper and sequence generator
  ultx_remap u_remap (
    .clk(remap_clk),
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
    .clk(zc_clk),
    .table_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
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
    .ref_ampl(cfg_ref_ampl),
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

  // output stage
  ultx_out u_out (
    .clk(out_clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .out_clock_enable(out_clock_enable),
    .sym_strobe(sym_strobe),
    .dfe_valid(dfe_valid),
    .dfe_first(dfe_first),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .dfe_ready(dfe_ready),
    .out_if_req(out_if_req),
    .out_if_set(out_if_set),
    .out_if_bank(out_if_bank),
    .out_if_addr(out_if_addr),
    .if_rdata(if_rdata),
    .out_push(out_push),
    .out_push_set(out_push_set),
    .out_push_desc(out_push_desc),
    .out_push_seq(out_push_seq),
    .out_push_index(out_push_index),
    .out_push_bank(out_push_bank),
    .out_release(out_release),
    .out_release_set(out_release_set),
    .out_strobe_taken(out_strobe_taken),
    .cfg_run(cfg_run),
    .cfg_half_sc(cfg_half_sc),
    .cfg_freq_word(cfg_freq_word),
    .cfg_ta_target(cfg_ta_target),
    .cfg_ta_rate(cfg_ta_rate),
    .ta_applied(ta_applied),
    .sym_count(sym_count),
    .sym_index(sym_index),
    .miss_err(miss_err),
    .strobe_err(strobe_err),
    .dfe_err(dfe_err),
    .ta_err(ta_err)
  );

  // registers and bridge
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
    .len_err(in_len_err),
    .alloc_err(alloc_err),
    .miss_err(miss_err),
    .strobe_err(strobe_err),
    .dfe_err(dfe_err),
    .ta_err(ta_err),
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

  // spreading buffer paths: engine, then mapper, then input
  logic [3:0]        map_sp_hit;
  logic [3:0]        in_sp_hit;
  logic [3:0]        in_sp_sel;
  logic [3:0]        sp_ce;
  logic [3:0]        sp_we;
  logic [3:0][7:0]   sp_addr;
  logic [3:0][127:0] sp_wdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      map_sp_hit[bank] = map_sp_req && map_sp_bank == 2'(bank);
      in_sp_hit[bank] = in_sp_req && in_sp_bank == 2'(bank);
    end
  end

  assign in_sp_sel = in_sp_hit & ~eng_sp_ce & ~map_sp_hit;
  assign in_sp_grant = |in_sp_sel;
  assign sp_ce = eng_sp_ce | map_sp_hit | in_sp_hit;
  assign sp_we = (eng_sp_ce & eng_sp_we) | (in_sp_sel & {4{in_sp_we}});

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sp_addr[bank] = in_sp_addr;
      if (eng_sp_ce[bank]) begin
        sp_addr[bank] = eng_sp_addr[bank];
      end else if (map_sp_hit[bank]) begin
        sp_addr[bank] = map_sp_addr;
      end
      sp_wdata[bank] = eng_sp_ce[bank] ? eng_sp_wdata[bank] : in_sp_wdata;
    end
  end

  ultx_sram_256x128 u_spread_bank0 (
    .clk(core_clk),
    .ce(sp_ce[0]),
    .we(sp_we[0]),
    .addr(sp_addr[0]),
    .wdata(sp_wdata[0]),
    .rdata(sp_rdata[0])
  );

  ultx_sram_256x128 u_spread_bank1 (
    .clk(core_clk),
    .ce(sp_ce[1]),
    .we(sp_we[1]),
    .addr(sp_addr[1]),
    .wdata(sp_wdata[1]),
    .rdata(sp_rdata[1])
  );

  ultx_sram_256x128 u_spread_bank2 (
    .clk(core_clk),
    .ce(sp_ce[2]),
    .we(sp_we[2]),
    .addr(sp_addr[2]),
    .wdata(sp_wdata[2]),
    .rdata(sp_rdata[2])
  );

  ultx_sram_256x128 u_spread_bank3 (
    .clk(core_clk),
    .ce(sp_ce[3]),
    .we(sp_we[3]),
    .addr(sp_addr[3]),
    .wdata(sp_wdata[3]),
    .rdata(sp_rdata[3])
  );

  // IFFT buffer paths: banks 0 to 3 are set 0, banks 4 to 7 set 1
  logic [7:0]        eng_if_hit;
  logic [7:0]        map_if_hit;
  logic [7:0]        out_if_hit;
  logic [7:0]        if_ce;
  logic [7:0]        if_we;
  logic [7:0][7:0]   if_addr;
  logic [7:0][127:0] if_wdata;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      eng_if_hit[bank] = eng_if_ce[bank % 4] && eng_if_set == 1'(bank / 4);
      map_if_hit[bank] = map_if_req && map_if_set == 1'(bank / 4) && map_if_bank == 2'(bank % 4);
      out_if_hit[bank] = out_if_req && out_if_set == 1'(bank / 4) && out_if_bank == 2'(bank % 4);
    end
  end

  assign if_ce = eng_if_hit | map_if_hit | out_if_hit;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (eng_if_hit[bank]) begin
        if_we[bank] = eng_if_we[bank % 4];
        if_addr[bank] = eng_if_addr[bank % 4];
        if_wdata[bank] = eng_if_wdata[bank % 4];
      end else if (map_if_hit[bank]) begin
        if_we[bank] = 1'b1;
        if_addr[bank] = map_if_addr;
        if_wdata[bank] = map_if_wdata;
      end else begin
        if_we[bank] = 1'b0;
        if_addr[bank] = out_if_addr;
        if_wdata[bank] = map_if_wdata;
      end
    end
  end

  ultx_sram_256x128 u_ifft_bank0 (
    .clk(core_clk),
    .ce(if_ce[0]),
    .we(if_we[0]),
    .addr(if_addr[0]),
    .wdata(if_wdata[0]),
    .rdata(if_rdata[0])
  );

  ultx_sram_256x128 u_ifft_bank1 (
    .clk(core_clk),
    .ce(if_ce[1]),
    .we(if_we[1]),
    .addr(if_addr[1]),
    .wdata(if_wdata[1]),
    .rdata(if_rdata[1])
  );

  ultx_sram_256x128 u_ifft_bank2 (
    .clk(core_clk),
    .ce(if_ce[2]),
    .we(if_we[2]),
    .addr(if_addr[2]),
    .wdata(if_wdata[2]),
    .rdata(if_rdata[2])
  );

  ultx_sram_256x128 u_ifft_bank3 (
    .clk(core_clk),
    .ce(if_ce[3]),
    .we(if_we[3]),
    .addr(if_addr[3]),
    .wdata(if_wdata[3]),
    .rdata(if_rdata[3])
  );

  ultx_sram_256x128 u_ifft_bank4 (
    .clk(core_clk),
    .ce(if_ce[4]),
    .we(if_we[4]),
    .addr(if_addr[4]),
    .wdata(if_wdata[4]),
    .rdata(if_rdata[4])
  );

  ultx_sram_256x128 u_ifft_bank5 (
    .clk(core_clk),
    .ce(if_ce[5]),
    .we(if_we[5]),
    .addr(if_addr[5]),
    .wdata(if_wdata[5]),
    .rdata(if_rdata[5])
  );

  ultx_sram_256x128 u_ifft_bank6 (
    .clk(core_clk),
    .ce(if_ce[6]),
    .we(if_we[6]),
    .addr(if_addr[6]),
    .wdata(if_wdata[6]),
    .rdata(if_rdata[6])
  );

  ultx_sram_256x128 u_ifft_bank7 (
    .clk(core_clk),
    .ce(if_ce[7]),
    .we(if_we[7]),
    .addr(if_addr[7]),
    .wdata(if_wdata[7]),
    .rdata(if_rdata[7])
  );

  // twiddle store paths: engine, then sequence generator, then registers
  logic [1:0]       eng_tw_hit;
  logic [1:0]       zc_tw_hit;
  logic [1:0]       csr_tw_hit;
  logic [1:0]       tw_ce;
  logic [1:0]       tw_we;
  logic [1:0][7:0]  tw_addr;
  logic [1:0][63:0] tw_rdata;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      eng_tw_hit[macro] = eng_tw_req && eng_tw_index[9] == 1'(macro);
      zc_tw_hit[macro] = zc_tw_req && zc_tw_index[9] == 1'(macro);
      csr_tw_hit[macro] = csr_tw_req && csr_tw_macro == 1'(macro);
    end
  end

  assign tw_ce = eng_tw_hit | zc_tw_hit | csr_tw_hit;
  assign tw_we = csr_tw_hit & ~eng_tw_hit & ~zc_tw_hit & {2{csr_tw_we}};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (eng_tw_hit[macro]) begin
        tw_addr[macro] = eng_tw_index[8:1];
      end else if (zc_tw_hit[macro]) begin
        tw_addr[macro] = zc_tw_index[8:1];
      end else begin
        tw_addr[macro] = csr_tw_addr;
      end
    end
  end

  ultx_sram_256x64 u_twiddle0 (
    .clk(core_clk),
    .ce(tw_ce[0]),
    .we(tw_we[0]),
    .addr(tw_addr[0]),
    .wdata(csr_tw_wdata),
    .rdata(tw_rdata[0])
  );

  ultx_sram_256x64 u_twiddle1 (
    .clk(core_clk),
    .ce(tw_ce[1]),
    .we(tw_we[1]),
    .addr(tw_addr[1]),
    .wdata(csr_tw_wdata),
    .rdata(tw_rdata[1])
  );

  // twiddle read select, from the index of the cycle before
  logic        tw_pick_macro;
  logic        tw_pick_half;
  logic        csr_tw_pick;
  logic [63:0] tw_word;

  always_ff @(posedge core_clk) begin
    if (eng_tw_req) begin
      tw_pick_macro <= eng_tw_index[9];
      tw_pick_half <= eng_tw_index[0];
    end else if (zc_tw_req) begin
      tw_pick_macro <= zc_tw_index[9];
      tw_pick_half <= zc_tw_index[0];
    end
    if (csr_tw_req) begin
      csr_tw_pick <= csr_tw_macro;
    end
  end

  assign tw_word = tw_rdata[tw_pick_macro];
  assign tw_data = tw_pick_half ? tw_word[63:32] : tw_word[31:0];
  assign csr_tw_rdata = tw_rdata[csr_tw_pick];

  // The sequencer keeps the memory clients apart in time. A collision
  // would be lost silently in the muxes above, so it is asserted here.
  a_spread_mapper_alone: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(|(map_sp_hit & eng_sp_ce)));
  a_ifft_set_alone: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(|(eng_if_hit & (map_if_hit | out_if_hit))) && !(|(map_if_hit & out_if_hit)));
  a_twiddle_alone: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(eng_tw_req && zc_tw_req) && !(csr_tw_req && (eng_tw_req || zc_tw_req)));

endmodule
