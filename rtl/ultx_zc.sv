module ultx_zc (
  input  logic         clk,
  input  logic         table_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cfg_run,
  input  logic         zc_start,
  input  logic [11:0]  zc_length,
  input  logic [1:0]   zc_form,
  input  logic [1:0]   zc_comb,
  input  logic [11:0]  zc_q,
  input  logic [11:0]  zc_nzc,
  input  logic [19:0]  zc_recip,
  input  logic [4:0]   zc_u,
  input  logic [3:0]   zc_ncs,
  input  logic [15:0]  ref_ampl,
  output logic         zc_busy,
  output logic         zc_valid,
  input  logic         zc_ready,
  output logic [31:0]  zc_sample,
  output logic         zc_tw_req,
  output logic [9:0]   zc_tw_index,
  input  logic [31:0]  tw_data,
  input  logic         tab_we,
  input  logic         tab_re,
  input  logic [6:0]   tab_addr,
  input  logic [31:0]  tab_wdata,
  output logic [31:0]  tab_rdata
);

  localparam logic [1:0] FORM_LENGTH30 = 2'd1;
  localparam logic [1:0] FORM_TABLE = 2'd2;

  localparam logic [23:0] SHIFT_STEP = 24'd1398101;
  localparam logic [19:0] LENGTH30_RATIO = 20'd541201;
  localparam logic [15:0] OCTANT_CONSTANT = 16'd11585;
  localparam int DEPTH = 8;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] REDUCE = 3'd2;
  localparam logic [2:0] SEED = 3'd3;
  localparam logic [2:0] PROLOGUE = 3'd4;
  localparam logic [2:0] EMIT = 3'd5;

  logic active;

  assign active = rst_n && cfg_run;

  // short-sequence table, 1800 codes of 2 bits; word 112 holds only 8 codes
  localparam int TABLE_WORDS = 113;
  localparam int GROUP_WORDS = 8;
  localparam int TABLE_GROUPS = (TABLE_WORDS + GROUP_WORDS - 1) / GROUP_WORDS;

  logic [TABLE_WORDS-2:0][31:0] table_words;
  logic [15:0]                  table_tail;
  logic [TABLE_GROUPS-1:0]      group_clk;
  logic [TABLE_WORDS-1:0]       word_write;
  logic [6:0]                   table_address;
  logic [31:0]                  table_word;
  logic [10:0]                  code_index;
  logic [1:0]                   code;

  // a clock gate per group of eight words, each word holding through its own enable; in reset every word
  // is written, so the table is cleared through the shared write data
  logic [31:0] table_data;

  assign table_data = rst_n ? tab_wdata : 32'd0;

  // the group gates take the ungated clock: behind the unit's gate they made the latest branch
  // of the clock tree, and every enable of theirs also opens the unit's gate
  for (genvar g = 0; g < TABLE_GROUPS; g++) begin : g_table_gate
    ultx_clock_gate u_gate (
      .clk(table_clk),
      .enable(!rst_n || (tab_we && tab_addr[6:3] == 4'(g))),
      .test_enable(test_mode),
      .gated_clk(group_clk[g])
    );
  end

  for (genvar w = 0; w < TABLE_WORDS; w++) begin : g_table_write
    assign word_write[w] = !rst_n || (tab_we && tab_addr == 7'(w));
  end

  for (genvar w = 0; w < TABLE_WORDS - 1; w++) begin : g_table_word
    logic [31:0] value;

    always_ff @(posedge group_clk[w / GROUP_WORDS]) begin
      if (word_write[w]) begin
        value <= table_data;
      end
    end

    assign table_words[w] = value;
  end

  always_ff @(posedge group_clk[TABLE_GROUPS - 1]) begin
    if (word_write[TABLE_WORDS - 1]) begin
      table_tail <= table_data[15:0];
    end
  end

  // one read mux for both ports; a register read takes it and the generator waits that cycle
  assign table_address = tab_re ? tab_addr : code_index[10:4];

  always_comb begin
    table_word = '0;
    for (int w = 0; w < TABLE_WORDS - 1; w++) begin
      if (table_address == 7'(w)) begin
        table_word = table_words[w];
      end
    end
    if (table_address == 7'(TABLE_WORDS - 1)) begin
      table_word = {16'd0, table_tail};
    end
  end

  assign code = table_word[2 * code_index[3:0] +: 2];

  always_ff @(posedge clk) begin
    if (tab_re) begin
      tab_rdata <= table_word;
    end
  end

  // parameters
  logic [2:0]  state;
  logic [11:0] length;
  logic [1:0]  form;
  logic [1:0]  comb;
  logic [11:0] root_in;
  logic [11:0] modulus_in;
  logic [19:0] ratio_in;
  logic [4:0]  group;
  logic [3:0]  shift;
  logic [15:0] amplitude;
  logic [11:0] modulus;
  logic [11:0] root;
  logic [11:0] root_reduced;
  logic [19:0] ratio;
  logic [23:0] shift_step;
  logic [9:0]  code_base_half;
  logic [10:0] code_base;
  logic [1:0]  extra_sections;
  logic [2:0]  stride_high;
  logic [9:0]  stride_mask;
  logic        table_form;
  logic [11:0] complement;
  logic [12:0] double_root_less_31;

  assign table_form = form == FORM_TABLE;
  assign double_root_less_31 = {root_reduced, 1'b0} - 13'd31;

  always_ff @(posedge clk) begin
    if (zc_start) begin
      length <= zc_length;
      form <= zc_form;
      comb <= zc_comb;
      root_in <= zc_q;
      modulus_in <= zc_nzc;
      ratio_in <= zc_recip;
      group <= zc_u;
      shift <= zc_ncs;
      amplitude <= ref_ampl;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      if (form == FORM_LENGTH30) begin
        modulus <= 12'd31;
        root <= 12'(group) + 12'd1;
        ratio <= LENGTH30_RATIO;
      end else begin
        modulus <= modulus_in;
        root <= root_in;
        ratio <= ratio_in;
      end
      shift_step <= 24'(shift) * SHIFT_STEP;
      case (length[4:0])
        5'd6: code_base_half <= 10'(group) * 10'd3;
        5'd12: code_base_half <= 10'd90 + 10'(group) * 10'd6;
        5'd18: code_base_half <= 10'd270 + 10'(group) * 10'd9;
        default: code_base_half <= 10'd540 + 10'(group) * 10'd12;
      endcase
      extra_sections <= 2'((length - 12'd1) >> (4'd10 - 4'(comb)));
      stride_high <= 3'b111 >> comb;
    end
    if (state == REDUCE) begin
      root_reduced <= (root >= modulus) ? root - modulus : root;
    end
    if (state == SEED) begin
      complement <= modulus - root_reduced;
    end
  end

  // sections of the sweep: element i + j * stride is generated by context j, stride = 1024 >> comb
  logic [9:0]  run_count;
  logic [1:0]  run_section;
  logic [9:0]  row;
  logic [1:0]  section;
  logic [12:0] element_after;
  logic [11:0] remaining;
  logic [12:0] stride;
  logic        issue;
  logic        row_last;
  logic [3:0]  occupancy;
  logic        pop;

  // element recurrence: P(n + 1) = P(n) + A(n) and A(n + 1) = A(n) + q, both mod N_ZC, with D = N_ZC - A kept
  // alongside A so that each modular add is one add and one subtract side by side
  typedef struct packed {
    logic [11:0] p;
    logic [11:0] a;
    logic [11:0] d;
    logic [23:0] c;
  } recurrence_t;

  recurrence_t [3:0] context_state;
  recurrence_t       current;
  recurrence_t       stepped;
  recurrence_t       seed;
  logic [12:0]       p_minus_d;
  logic [12:0]       a_minus_complement;

  // the prologue runs context 3, with section held at 3
  assign current = context_state[section];
  assign p_minus_d = {1'b0, current.p} - {1'b0, current.d};
  assign a_minus_complement = {1'b0, current.a} - {1'b0, complement};

  always_comb begin
    stepped.p = p_minus_d[12] ? current.p + current.a : p_minus_d[11:0];
    if (!a_minus_complement[12]) begin
      stepped.a = a_minus_complement[11:0];
      stepped.d = current.d + complement;
    end else begin
      stepped.a = current.a + root_reduced;
      stepped.d = current.d - root_reduced;
    end
    stepped.c = current.c + shift_step;
  end

  // the length-30 form starts at m = 1
  always_comb begin
    seed.c = '0;
    if (form == FORM_LENGTH30) begin
      seed.p = root_reduced;
      seed.a = double_root_less_31[12] ? {root_reduced[10:0], 1'b0} : double_root_less_31[11:0];
    end else begin
      seed.p = '0;
      seed.a = root_reduced;
    end
    seed.d = modulus - seed.a;
  end

  // every table code starts at an even word
  assign code_base = {code_base_half, 1'b0};

  // sweep order
  // only the top three bits of the mask are stored, because a stride is at least 128
  assign stride_mask = {stride_high, 7'h7F};
  assign stride = {3'b000, stride_mask} + 13'd1;
  assign issue = state == EMIT && occupancy != 4'(DEPTH) && !(table_form && tab_re);
  assign row_last = section == 2'd3 || element_after >= {1'b0, length};

  always_ff @(posedge clk) begin
    if (!active || zc_start) begin
      state <= active ? LOAD : IDLE;
    end else begin
      case (state)
        LOAD: begin
          state <= REDUCE;
        end
        REDUCE: begin
          state <= SEED;
        end
        SEED: begin
          if (length == 12'd0) begin
            state <= IDLE;
          end else if (extra_sections != 2'd0) begin
            state <= PROLOGUE;
          end else begin
            state <= EMIT;
          end
        end
        PROLOGUE: begin
          if (run_count == stride_mask && run_section == extra_sections) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (issue && remaining == 12'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEED) begin
      context_state <= {4{seed}};
      code_index <= code_base;
      run_count <= '0;
      run_section <= 2'd1;
      row <= '0;
      section <= (extra_sections != 2'd0) ? 2'd3 : 2'd0;
      element_after <= stride;
      remaining <= length;
    end
    // the recurrence only steps by one, so context 3 is stepped from element 0 and copied into context j
    // as it passes element j * stride
    if (state == PROLOGUE) begin
      context_state[3] <= stepped;
      run_count <= run_count + 10'd1;
      if (run_count == stride_mask) begin
        run_count <= '0;
        run_section <= run_section + 2'd1;
        context_state[run_section] <= stepped;
        if (run_section == extra_sections) begin
          section <= '0;
        end
      end
    end
    if (issue) begin
      context_state[section] <= stepped;
      code_index <= code_index + 11'd1;
      remaining <= remaining - 12'd1;
      if (row_last) begin
        row <= row + 10'd1;
        section <= '0;
        element_after <= 13'(row) + 13'd1 + stride;
      end else begin
        section <= section + 2'd1;
        element_after <= element_after + stride;
      end
    end
  end

  // phase pipeline: theta = C - P * R, or C plus the table phase, rounded to 12 bits; a name ends in the
  // number of its stage, the twiddle request leaves in stage 4 and its data is registered into stage 6
  logic [8:1]  valid;
  logic [11:0] p1;
  logic [23:0] c1;
  logic [2:0]  table1;
  logic [21:0] product_low2;
  logic [13:0] product_high2;
  logic [23:0] c2;
  logic [2:0]  table2;
  // the low half of theta only carries into the phase
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] theta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] phase3;
  logic [2:0]  octant4;
  logic        constant4;
  logic [2:0]  octant5;
  logic        constant5;
  logic [31:0] coefficient6;
  logic [2:0]  octant6;
  logic        constant6;
  logic [15:0] cos6;
  logic [15:0] sin6;
  logic [15:0] cos7;
  logic [15:0] sin7;
  logic signed [15:0] cos_signed;
  logic signed [15:0] sin_signed;
  logic signed [8:0]  amplitude_low;
  logic signed [8:0]  amplitude_high;
  logic signed [24:0] cos_low8;
  logic signed [24:0] cos_high8;
  logic signed [24:0] sin_low8;
  logic signed [24:0] sin_high8;
  logic [31:0]        fifo_data;

  assign cos_signed = cos7;
  assign sin_signed = sin7;
  assign amplitude_low = {1'b0, amplitude[7:0]};
  assign amplitude_high = {1'b0, amplitude[15:8]};

  always_ff @(posedge clk) begin
    if (!active || zc_start) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    p1 <= table_form ? 12'd0 : current.p;
    c1 <= current.c;
    // code k adds (2k - 3) * 2^21, which is (2k + 5) mod 8 in the top three bits
    table1 <= table_form ? {code[1:0], 1'b1} + 3'd4 : 3'd0;

    product_low2 <= p1 * ratio[9:0];
    product_high2 <= 14'(p1 * ratio[19:10]);
    c2 <= c1;
    table2 <= table1;

    phase3 <= theta[23:12];

    octant4 <= phase3[11:9];
    constant4 <= phase3[9] && phase3[8:0] == 9'd0;
    zc_tw_index <= phase3[9] ? 10'd512 - {1'b0, phase3[8:0]} : {1'b0, phase3[8:0]};

    octant5 <= octant4;
    constant5 <= constant4;

    coefficient6 <= tw_data;
    octant6 <= octant5;
    constant6 <= constant5;

    cos7 <= cos6;
    sin7 <= sin6;

    cos_low8 <= cos_signed * amplitude_low;
    cos_high8 <= cos_signed * amplitude_high;
    sin_low8 <= sin_signed * amplitude_low;
    sin_high8 <= sin_signed * amplitude_high;
  end

  assign theta = c2 + 24'd2048 + {table2, 21'd0} - 24'(product_low2) - {product_high2, 10'd0};
  assign zc_tw_req = valid[4] && !constant4;

  // octant symmetry of the W4096 table
  logic [15:0] c0;
  logic [15:0] s0;

  assign c0 = constant6 ? OCTANT_CONSTANT : coefficient6[15:0];
  assign s0 = constant6 ? OCTANT_CONSTANT : coefficient6[31:16];

  always_comb begin
    case (octant6)
      3'd0: begin
        cos6 = c0;
        sin6 = s0;
      end
      3'd1: begin
        cos6 = s0;
        sin6 = c0;
      end
      3'd2: begin
        cos6 = -s0;
        sin6 = c0;
      end
      3'd3: begin
        cos6 = -c0;
        sin6 = s0;
      end
      3'd4: begin
        cos6 = -c0;
        sin6 = -s0;
      end
      3'd5: begin
        cos6 = -s0;
        sin6 = -c0;
      end
      3'd6: begin
        cos6 = s0;
        sin6 = -c0;
      end
      default: begin
        cos6 = c0;
        sin6 = -s0;
      end
    endcase
  end

  // amplitude, rounded half up and saturated
  function automatic logic [15:0] scale_part(input logic signed [24:0] low, input logic signed [24:0] high);
    logic signed [33:0] total;
    logic signed [19:0] shifted;
    total = 34'(low) + (34'(high) <<< 8) + 34'sd8192;
    shifted = 20'(total >>> 14);
    if (shifted > 20'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign fifo_data = {scale_part(sin_low8, sin_high8), scale_part(cos_low8, cos_high8)};

  // output queue; an element is issued only when its place in the queue is free
  logic [DEPTH-1:0][31:0] fifo;
  logic [2:0]             fifo_write;
  logic [2:0]             fifo_read;
  logic [3:0]             fifo_count;

  assign zc_valid = fifo_count != 4'd0;
  assign pop = zc_valid && zc_ready;
  assign zc_sample = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (!active || zc_start) begin
      occupancy <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      occupancy <= occupancy + 4'(issue) - 4'(pop);
      fifo_count <= fifo_count + 4'(valid[8]) - 4'(pop);
      if (valid[8]) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      fifo[fifo_write] <= fifo_data;
    end
  end

  assign zc_busy = state != IDLE || valid[4:1] != 4'd0;

endmodule
