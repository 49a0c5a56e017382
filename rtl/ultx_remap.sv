module ultx_remap
  import ultx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_run,
  input  logic         map_start,
  // LONG, REF and the reserved bits of the descriptor and reference words are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  map_desc,
  input  logic [63:0]  map_ref,
  /* verilator lint_on UNUSEDSIGNAL */
  input  size_t        map_size,
  input  logic         map_source_dit,
  input  logic         map_set,
  output logic         map_busy,
  output logic         map_done,
  output logic         map_alloc_err,
  output logic [11:0]  map_read_count,
  output logic         map_sp_req,
  output logic [1:0]   map_sp_bank,
  output logic [7:0]   map_sp_addr,
  input  logic [511:0] sp_rdata,
  output logic         map_if_req,
  output logic         map_if_set,
  output logic [1:0]   map_if_bank,
  output logic [7:0]   map_if_addr,
  output logic [127:0] map_if_wdata,
  output logic         zc_start,
  output logic [11:0]  zc_length,
  output logic [1:0]   zc_form,
  output logic [1:0]   zc_comb,
  output logic [11:0]  zc_q,
  output logic [11:0]  zc_nzc,
  output logic [19:0]  zc_recip,
  output logic [4:0]   zc_u,
  output logic [3:0]   zc_ncs,
  input  logic         zc_valid,
  output logic         zc_ready,
  input  logic [31:0]  zc_sample
);

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;

  localparam logic [1:0] FORM_ZC = 2'd0;
  localparam logic [1:0] FORM_LENGTH30 = 2'd1;
  localparam logic [1:0] FORM_TABLE = 2'd2;

  localparam int GRID_RB = 273;
  // subcarrier s lies in bin (s - 1638) mod 4096
  localparam logic [11:0] BIN_OF_SUBCARRIER0 = 12'd2458;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MEASURE = 3'd1;
  localparam logic [2:0] CHECK = 3'd2;
  localparam logic [2:0] SETUP = 3'd3;
  localparam logic [2:0] SWEEP = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;

  logic active;

  assign active = rst_n && cfg_run;

  logic [2:0] state;
  logic       written_final;

  // descriptor fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  kind;
  logic [8:0]  start_rb;
  logic [8:0]  n_rb;
  logic [1:0]  comb;
  logic [1:0]  offset;
  logic        size_valid;

  assign kind = desc[1:0];
  assign start_rb = desc[11:3];
  assign n_rb = desc[20:12];
  assign comb = desc[23:22];
  assign offset = desc[25:24];

  always_ff @(posedge clk) begin
    if (state == IDLE && map_start) begin
      desc <= map_desc;
      size_valid <= map_size.valid;
      map_if_set <= map_set;
      zc_q <= map_ref[20:9];
      zc_nzc <= map_ref[43:32];
      zc_recip <= map_ref[63:44];
      zc_u <= map_ref[4:0];
      zc_ncs <= map_ref[8:5];
    end
  end

  // allocation check
  logic [10:0] subcarrier_quads;
  logic [12:0] subcarriers;
  logic [8:0]  end_rb_half;
  logic [11:0] first_subcarrier;
  logic [11:0] length;
  logic        length_allowed;
  logic        in_grid;
  logic        is_data;
  logic        is_reference;
  logic        allocation_bad;

  always_ff @(posedge clk) begin
    if (state == MEASURE) begin
      subcarrier_quads <= {1'b0, n_rb, 1'b0} + {2'b00, n_rb};
      end_rb_half <= 9'(({1'b0, start_rb} + {1'b0, n_rb}) >> 1);
      first_subcarrier <= 12'({start_rb, 3'b000} + {1'b0, start_rb, 2'b00} + 13'(offset));
    end
  end

  // twelve subcarriers a block leave the count's two low bits at zero, and the grid's
  // size in blocks is odd, so the end is compared in pairs of blocks without its low bit
  assign subcarriers = {subcarrier_quads, 2'b00};
  assign length = 12'(subcarriers >> comb);
  assign in_grid = n_rb != 9'd0 && end_rb_half <= 9'(GRID_RB / 2);
  assign length_allowed = length == 12'd6 || length == 12'd12 || length == 12'd18 || length == 12'd24
                       || length == 12'd30 || length >= 12'd36;

  always_comb begin
    is_data = 1'b0;
    is_reference = 1'b0;
    allocation_bad = 1'b0;
    if (kind == KIND_DATA) begin
      is_data = size_valid && in_grid;
      allocation_bad = !is_data;
    end else if (kind == KIND_REFERENCE) begin
      is_reference = comb != 2'd3 && 3'(offset) < (3'd1 << comb) && in_grid && length_allowed;
      allocation_bad = !is_reference;
    end
  end

  // step t writes IFFT word (first bin + t) mod 1024; its four lanes hold bins 1024 apart, which are
  // elements t / spacing + section * stride of the allocation, fetched in order of section
  logic        data_symbol;
  logic        reference_symbol;
  logic [11:0] count;
  logic [1:0]  spacing_mask;
  logic [1:0]  stride_shift;
  logic [9:0]  step;
  logic [1:0]  section;
  logic [11:0] bin;
  logic [11:0] element;
  logic [12:0] element_after;
  logic [12:0] stride;
  logic [10:0] step_next;
  logic [11:0] element_first;
  logic        present;
  logic        item_last;
  logic        item_final;
  logic        item_go;
  logic        index_ready;

  assign stride = 13'd1024 >> stride_shift;
  assign step_next = {1'b0, step} + 11'd1;
  assign element_first = 12'(step_next >> stride_shift);
  assign present = (step[1:0] & spacing_mask) == 2'b00 && element < count;
  assign item_last = !present || section == 2'd3 || element_after >= {1'b0, count};
  assign item_final = item_last && step == 10'd1023;
  assign item_go = state == SWEEP && (!reference_symbol || !present || zc_valid);
  assign zc_ready = state == SWEEP && reference_symbol && present;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      data_symbol <= is_data;
      reference_symbol <= is_reference;
      if (is_data) begin
        count <= subcarriers[11:0];
      end else if (is_reference) begin
        count <= length;
      end else begin
        count <= '0;
      end
      spacing_mask <= is_data ? 2'b00 : {comb[1], comb[1] || comb[0]};
      stride_shift <= is_data ? 2'd0 : comb;
      zc_length <= length;
      zc_comb <= comb;
      if (length >= 12'd36) begin
        zc_form <= FORM_ZC;
      end else if (length == 12'd30) begin
        zc_form <= FORM_LENGTH30;
      end else begin
        zc_form <= FORM_TABLE;
      end
      step <= '0;
      section <= '0;
      bin <= first_subcarrier + BIN_OF_SUBCARRIER0;
      element <= '0;
      element_after <= 13'd1024 >> (is_data ? 2'd0 : comb);
    end else if (item_go) begin
      if (item_last) begin
        step <= step_next[9:0];
        section <= '0;
        bin <= bin + 12'd1;
        element <= element_first;
        element_after <= {1'b0, element_first} + stride;
      end else begin
        section <= section + 2'd1;
        element <= element_after[11:0];
        element_after <= element_after + stride;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      state <= IDLE;
      map_alloc_err <= 1'b0;
      zc_start <= 1'b0;
    end else begin
      map_alloc_err <= 1'b0;
      zc_start <= 1'b0;
      case (state)
        IDLE: begin
          if (map_start) begin
            state <= MEASURE;
          end
        end
        MEASURE: begin
          state <= CHECK;
        end
        CHECK: begin
          map_alloc_err <= allocation_bad;
          zc_start <= is_reference;
          state <= SETUP;
        end
        SETUP: begin
          if (!data_symbol || index_ready) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (item_go && item_final) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (map_if_req && written_final) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign map_busy = state != IDLE;

  // one item per lane filled, or one empty item for a word of zeros
  typedef struct packed {
    logic       present;
    logic       first;
    logic       last;
    logic       final_word;
    logic [1:0] lane;
    logic [9:0] word;
  } item_t;

  item_t item;

  assign item.present = present;
  assign item.first = section == 2'd0;
  assign item.last = item_last;
  assign item.final_word = item_final;
  assign item.lane = bin[11:10] + section;
  assign item.word = bin[9:0];

  // spread samples, through the index map
  logic  read_valid;
  word_t read_word;
  item_t read_item;

  ultx_index_map #(
    .SECTIONS(4),
    .TAG_WIDTH($bits(item_t))
  ) u_index_map (
    .clk(clk),
    .rst_n(active),
    .start(state == IDLE && map_start),
    .size(map_size),
    .ruritanian(map_source_dit),
    .ready(index_ready),
    .hold(1'b0),
    .issue(data_symbol && item_go),
    .section(section),
    .advance(data_symbol && item_go && item_last),
    .tag(item),
    .word_valid(read_valid),
    .word(read_word),
    .word_tag(read_item)
  );

  assign map_sp_req = read_valid && read_item.present;
  assign map_sp_bank = read_word.bank;
  assign map_sp_addr = read_word.addr;

  logic       fetched_valid;
  item_t      fetched_item;
  logic [1:0] fetched_bank;
  logic [1:0] fetched_lane;

  always_ff @(posedge clk) begin
    if (!active) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_item <= read_item;
    fetched_bank <= read_word.bank;
    fetched_lane <= read_word.lane;
  end

  // the count of leading samples read; 4095 once the readout is complete
  always_ff @(posedge clk) begin
    if (!active) begin
      map_read_count <= '0;
    end else if (state == IDLE && map_start && map_desc[1:0] == KIND_DATA) begin
      map_read_count <= '0;
    end else if (state == DRAIN && kind == KIND_DATA && map_if_req && written_final) begin
      map_read_count <= 12'hFFF;
    end else if (map_sp_req && read_item.last) begin
      map_read_count <= map_read_count + 12'd1;
    end
  end

  // arrivals: fetched spread samples, or sequence elements and zeros straight from the sweep
  logic        arrival_valid;
  item_t       arrival_item;
  logic [31:0] arrival_sample;
  logic [31:0] fetched_sample;

  assign fetched_sample = sp_rdata[128 * fetched_bank + 32 * fetched_lane +: 32];

  always_ff @(posedge clk) begin
    if (!active) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= data_symbol ? fetched_valid : item_go;
    end
  end

  always_ff @(posedge clk) begin
    if (data_symbol) begin
      arrival_item <= fetched_item;
      arrival_sample <= fetched_sample;
    end else begin
      arrival_item <= item;
      arrival_sample <= zc_sample;
    end
  end

  // word assembly in the write data register; the write of a word samples it before the next word's
  // first lane replaces it
  logic [127:0] merged;
  // the lane of a word address is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  word_t        ifft_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // one compare per lane rather than a variable part-select write: Yosys writes
  // that select as a negative-offset part-select, which Verilator misreads
  always_comb begin
    merged = arrival_item.first ? 128'd0 : map_if_wdata;
    for (int lane = 0; lane < 4; lane++) begin
      if (arrival_item.lane == 2'(lane)) begin
        merged[32 * lane +: 32] = arrival_item.present ? arrival_sample : 32'd0;
      end
    end
  end

  location_t ifft_location;

  assign ifft_location.i2 = {2'b00, arrival_item.word};
  assign ifft_location.d3 = '0;
  assign ifft_location.d5 = '0;
  assign ifft_word = word_of(ifft_location, size_ifft());

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      map_if_wdata <= merged;
    end
    if (arrival_valid && arrival_item.last) begin
      map_if_bank <= ifft_word.bank;
      map_if_addr <= ifft_word.addr;
      written_final <= arrival_item.final_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      map_if_req <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_if_req <= arrival_valid && arrival_item.last;
      map_done <= state == DRAIN && map_if_req && written_final;
    end
  end

endmodule
