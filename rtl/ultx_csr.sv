module ultx_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  output logic        cfg_run,
  output logic        cfg_half_sc,
  output logic        cfg_bank,
  output logic [31:0] cfg_freq_word,
  output logic [7:0]  cfg_ta_target,
  output logic [3:0]  cfg_ta_rate,
  output logic [15:0] cfg_ref_ampl,

  input  logic        desc_bank,
  input  logic [3:0]  desc_index,
  output logic [31:0] desc_word,
  output logic [63:0] ref_words,

  input  logic        len_err,
  input  logic        alloc_err,
  input  logic        miss_err,
  input  logic        strobe_err,
  input  logic        dfe_err,
  input  logic        ta_err,
  input  logic        busy,
  input  logic        cyc_update,
  input  logic [15:0] cyc_value,
  input  logic [6:0]  ta_applied,
  input  logic [31:0] sym_count,
  input  logic [4:0]  sym_index,

  input  logic        tw_store_busy,
  output logic        csr_tw_busy,
  output logic        csr_tw_req,
  output logic        csr_tw_we,
  output logic        csr_tw_macro,
  output logic [7:0]  csr_tw_addr,
  output logic [63:0] csr_tw_wdata,
  input  logic [63:0] csr_tw_rdata,

  output logic        tab_we,
  output logic        tab_re,
  output logic [6:0]  tab_addr,
  output logic [31:0] tab_wdata,
  input  logic [31:0] tab_rdata
);

  localparam logic [31:0] IDENTITY = 32'h554C_5458;
  localparam int SYMBOLS = 14;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE_READ,
    TWIDDLE_WAIT,
    TWIDDLE_CHECK,
    TWIDDLE_READ,
    TWIDDLE_MERGE,
    TWIDDLE_WRITE
  } state_t;

  state_t state;

  logic [6:0]  status;
  logic [15:0] cyc_last;
  logic [15:0] cyc_max;
  logic [25:0] descriptor [2][SYMBOLS];
  logic [20:0] ref_seq [2][2];
  logic [31:0] ref_zc [2][2];

  // address decode
  logic       start;
  logic       write;
  logic       in_registers;
  logic       in_descriptors;
  logic       in_references;
  logic       in_twiddle;
  logic       in_table;
  logic       bank;
  logic [3:0] symbol;
  logic       config_index;

  assign start = state == IDLE && acc_req && !acc_done;
  assign write = state == ACCESS && acc_we;
  assign in_registers = acc_addr[15:4] == 12'h000;
  assign in_descriptors = acc_addr[15:6] == 10'h004 && !acc_addr[4] && acc_addr[3:0] < 4'(SYMBOLS);
  assign in_references = acc_addr[15:6] == 10'h004 && acc_addr[4:2] == 3'b100;
  assign in_twiddle = acc_addr[15:10] == 6'h01;
  assign in_table = acc_addr[15:7] == 9'h010 && acc_addr[6:0] <= 7'd112;
  assign bank = acc_addr[5];
  assign symbol = acc_addr[3:0];
  assign config_index = acc_addr[1];

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_done <= 1'b0;
      csr_tw_busy <= 1'b0;
      csr_tw_req <= 1'b0;
      csr_tw_we <= 1'b0;
      tab_we <= 1'b0;
      tab_re <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      tab_we <= 1'b0;
      tab_re <= 1'b0;
      case (state)
        IDLE: begin
          // The store is checked two cycles after the claim is raised, so a
          // transform started in the claim cycle, with its busy flag one
          // cycle late, is still seen.
          if (start && in_twiddle) begin
            csr_tw_busy <= 1'b1;
            state <= TWIDDLE_WAIT;
          end else if (start) begin
            tab_re <= in_table && !acc_we;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          tab_we <= in_table && acc_we;
          if (in_table && !acc_we) begin
            state <= TABLE_READ;
          end else begin
            acc_done <= 1'b1;
            state <= IDLE;
          end
        end
        TABLE_READ: begin
          acc_done <= 1'b1;
          state <= IDLE;
        end
        TWIDDLE_WAIT: begin
          state <= TWIDDLE_CHECK;
        end
        TWIDDLE_CHECK: begin
          if (tw_store_busy) begin
            acc_done <= 1'b1;
            csr_tw_busy <= 1'b0;
            state <= IDLE;
          end else begin
            csr_tw_req <= 1'b1;
            state <= TWIDDLE_READ;
          end
        end
        TWIDDLE_READ: begin
          csr_tw_req <= 1'b0;
          state <= TWIDDLE_MERGE;
        end
        TWIDDLE_MERGE: begin
          if (acc_we) begin
            csr_tw_req <= 1'b1;
            csr_tw_we <= 1'b1;
            state <= TWIDDLE_WRITE;
          end else begin
            acc_done <= 1'b1;
            csr_tw_busy <= 1'b0;
            state <= IDLE;
          end
        end
        TWIDDLE_WRITE: begin
          csr_tw_req <= 1'b0;
          csr_tw_we <= 1'b0;
          acc_done <= 1'b1;
          csr_tw_busy <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      csr_tw_macro <= acc_addr[9];
      csr_tw_addr <= acc_addr[8:1];
      tab_addr <= acc_addr[6:0];
    end
    if (state == ACCESS) begin
      tab_wdata <= acc_wdata;
    end
    if (state == TWIDDLE_MERGE) begin
      csr_tw_wdata <= acc_addr[0] ? {acc_wdata, csr_tw_rdata[31:0]} : {csr_tw_rdata[63:32], acc_wdata};
    end
  end

  // read data
  logic [31:0] register_word;

  always_comb begin
    register_word = '0;
    case (acc_addr[3:0])
      4'h0: register_word = IDENTITY;
      4'h1: register_word = {29'b0, cfg_bank, cfg_half_sc, cfg_run};
      4'h2: register_word = {15'b0, busy, 9'b0, status};
      4'h3: register_word = cfg_freq_word;
      4'h4: register_word = {24'b0, cfg_ta_target};
      4'h5: register_word = {28'b0, cfg_ta_rate};
      4'h6: register_word = {25'b0, ta_applied};
      4'h7: register_word = {16'b0, cfg_ref_ampl};
      4'h8: register_word = sym_count;
      4'h9: register_word = {16'b0, cyc_last};
      4'hA: register_word = {16'b0, cyc_max};
      4'hB: register_word = {27'b0, sym_index};
      default: register_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      if (acc_we) begin
        acc_rdata <= '0;
      end else if (in_registers) begin
        acc_rdata <= register_word;
      end else if (in_descriptors) begin
        acc_rdata <= {6'b0, descriptor[bank][symbol]};
      end else if (in_references && acc_addr[0]) begin
        acc_rdata <= ref_zc[bank][config_index];
      end else if (in_references) begin
        acc_rdata <= {11'b0, ref_seq[bank][config_index]};
      end else begin
        acc_rdata <= '0;
      end
    end else if (state == TABLE_READ) begin
      acc_rdata <= tab_rdata;
    end else if (state == TWIDDLE_CHECK) begin
      acc_rdata <= '0;
    end else if (state == TWIDDLE_MERGE && !acc_we) begin
      acc_rdata <= acc_addr[0] ? csr_tw_rdata[63:32] : csr_tw_rdata[31:0];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_half_sc <= 1'b0;
      cfg_bank <= 1'b0;
      cfg_freq_word <= '0;
      cfg_ta_target <= '0;
      cfg_ta_rate <= 4'd1;
      cfg_ref_ampl <= 16'h2D41;
    end else if (write && in_registers) begin
      case (acc_addr[3:0])
        4'h1: {cfg_bank, cfg_half_sc, cfg_run} <= acc_wdata[2:0];
        4'h3: cfg_freq_word <= acc_wdata;
        4'h4: cfg_ta_target <= acc_wdata[7:0];
        4'h5: cfg_ta_rate <= acc_wdata[3:0];
        4'h7: cfg_ref_ampl <= acc_wdata[15:0];
        default: ;
      endcase
    end
  end

  // sticky status, a set in the cycle of a clear wins
  logic [6:0] status_set;
  logic [6:0] status_clear;

  assign status_set = {
    state == TWIDDLE_CHECK && tw_store_busy,
    ta_err,
    dfe_err,
    strobe_err,
    miss_err,
    alloc_err,
    len_err
  };
  assign status_clear = write && in_registers && acc_addr[3:0] == 4'h2 ? acc_wdata[6:0] : 7'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // busy cycle counters
  logic cyc_clear;

  assign cyc_clear = write && in_registers && acc_addr[3:0] == 4'hA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cyc_last <= '0;
      cyc_max <= '0;
    end else begin
      if (cyc_update) begin
        cyc_last <= cyc_value;
      end
      if (cyc_update && (cyc_clear || cyc_value > cyc_max)) begin
        cyc_max <= cyc_value;
      end else if (cyc_clear) begin
        cyc_max <= '0;
      end
    end
  end

  // descriptor banks and reference configurations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SYMBOLS; s++) begin
          descriptor[b][s] <= '0;
        end
        for (int c = 0; c < 2; c++) begin
          ref_seq[b][c] <= '0;
          ref_zc[b][c] <= '0;
        end
      end
    end else if (write && in_descriptors) begin
      descriptor[bank][symbol] <= acc_wdata[25:0];
    end else if (write && in_references && acc_addr[0]) begin
      ref_zc[bank][config_index] <= acc_wdata;
    end else if (write && in_references) begin
      ref_seq[bank][config_index] <= acc_wdata[20:0];
    end
  end

  // descriptor read for the sequencer
  logic [25:0] selected;
  logic        selected_ref;

  assign selected = desc_index < 4'(SYMBOLS) ? descriptor[desc_bank][desc_index] : '0;
  assign selected_ref = selected[21];
  assign desc_word = {6'b0, selected};
  assign ref_words = {ref_zc[desc_bank][selected_ref], 11'b0, ref_seq[desc_bank][selected_ref]};

endmodule
